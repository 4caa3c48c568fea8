-- bank tag pipeline and victim lookup cycle, one rule per core clock cycle
-- sizes: one set of two ways, three lines, two sectors of one beat each, one victim entry

const
  LINES : 3;
  WAYS : 2;
  SECTORS : 2;
  MQ_DEPTH : 2;
  VERSIONS : 2;
  REQUESTS : 4;
  WRITES : 1;

  -- stalls and bypasses of the plan, each can be switched off to show its counterexample
  FIX_TAG_FORWARDING : true;
  FIX_LRU_FORWARDING : true;
  FIX_MISS_CHECK_AT_COMPARE : true;
  FIX_FILL_OTHER_SECTORS : true;
  FIX_ALLOCATION_BYPASS : true;
  FIX_WRITEBACK_MATCH : true;
  CHECK_POLICY : true;

type
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  sector_t : 0..SECTORS-1;
  slot_t : 0..MQ_DEPTH-1;
  version_t : 0..VERSIONS-1;
  value_t : 0..LINES*VERSIONS;
  mask_t : array [sector_t] of boolean;
  data_t : array [sector_t] of value_t;
  steer_t : 0..3*LINES+9;

  word_r : record
    valid : boolean;
    tag : line_t;
    dirty : mask_t;
  end;

  kind_t : enum { K_NONE, K_READ, K_WRITE, K_TAG_WRITE, K_VICTIM_READ, K_DATA_WRITE, K_FILL_WRITE, K_REPLAY };

  op_r : record
    kind : kind_t;
    line : line_t;
    mask : mask_t;
    wdata : data_t;
    slot : slot_t;
    beat : sector_t;
    way : way_t;
    word : word_r;
    lru : way_t;
    waiting : boolean;
  end;

  result_kind_t : enum { X_NONE, X_RESPONSE, X_EVICTION };

  result_r : record
    kind : result_kind_t;
    line : line_t;
    mask : mask_t;
    data : data_t;
    expect : data_t;
  end;

  miss_r : record
    valid : boolean;
    age : slot_t;
    line : line_t;
    write : boolean;
    mask : mask_t;
    wdata : data_t;
    expect : data_t;
    primary : boolean;
    way : way_t;
    victim_unread : boolean;
    victim_issued : boolean;
    victim_line : line_t;
    victim_mask : mask_t;
    data_unwritten : boolean;
    data_issued : boolean;
    miss_unsent : boolean;
    fill_pending : boolean;
    written : mask_t;
    complete : boolean;
    replay_issued : boolean;
  end;

  beat_r : record
    valid : boolean;
    issued : boolean;
    slot : slot_t;
    sector : sector_t;
    value : value_t;
  end;

  eviction_r : record
    valid : boolean;
    line : line_t;
    mask : mask_t;
    data : data_t;
  end;

  entry_r : record
    valid : boolean;
    line : line_t;
    mask : mask_t;
    data : data_t;
    dirty : boolean;
    draining : boolean;
    hits : 0..MQ_DEPTH;
  end;

var
  -- bank tables
  tags : array [way_t] of word_r;
  data : array [way_t] of data_t;
  lru : way_t;
  tag_buffer : array [way_t] of boolean;
  tag_pending : array [way_t] of word_r;
  tag_issued : array [way_t] of boolean;
  queue : array [slot_t] of miss_r;
  fill_buffer : array [sector_t] of beat_r;
  eviction : eviction_r;
  eviction_reserved : boolean;

  -- bank pipeline registers
  input : op_r;
  lookup : op_r;
  line_register : result_r;

  -- victim buffer, write combiner, host master, host memory
  eviction_bus : array [0..1] of eviction_r;
  entry : entry_r;
  hit_reads : array [slot_t] of boolean;
  refills : array [slot_t] of boolean;
  refill_line : array [slot_t] of line_t;
  write_valid : boolean;
  write_line : line_t;
  write_data : data_t;
  memory : array [line_t] of data_t;

  -- reference state in acceptance order
  latest : array [line_t] of array [sector_t] of version_t;
  policy_lru : way_t;
  requests_left : 0..REQUESTS;
  writes_left : 0..WRITES;
  finished : boolean;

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

function mask_of(code : 1..3; sector : sector_t) : boolean;
begin
  if sector = 0 then
    return code = 1 | code = 3;
  else
    return code = 2 | code = 3;
  end;
end;

function any_set(mask : mask_t) : boolean;
begin
  return exists s : sector_t do mask[s] end;
end;

function current(line : line_t) : data_t;
var result : data_t;
begin
  for s : sector_t do
    result[s] := encode(line, latest[line][s]);
  end;
  return result;
end;

-- tag word as the compare stage sees it
function word_seen(way : way_t) : word_r;
begin
  if FIX_TAG_FORWARDING & tag_buffer[way] then
    return tag_pending[way];
  end;
  return tags[way];
end;

-- tag word including every pending update
function word_now(way : way_t) : word_r;
begin
  if tag_buffer[way] then
    return tag_pending[way];
  end;
  return tags[way];
end;

function valid_now(way : way_t) : boolean;
var word : word_r;
begin
  word := word_now(way);
  return word.valid;
end;

function holds_now(way : way_t; line : line_t) : boolean;
var word : word_r;
begin
  word := word_now(way);
  return word.valid & word.tag = line;
end;

function dirty_now(way : way_t; sector : sector_t) : boolean;
var word : word_r;
begin
  word := word_now(way);
  return word.dirty[sector];
end;

function valid_seen(way : way_t) : boolean;
var word : word_r;
begin
  word := word_seen(way);
  return word.valid;
end;

function holds_seen(way : way_t; line : line_t) : boolean;
var word : word_r;
begin
  word := word_seen(way);
  return word.valid & word.tag = line;
end;

procedure update_tag(way : way_t; word : word_r);
begin
  tag_buffer[way] := true;
  tag_pending[way] := word;
  tag_issued[way] := false;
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

function line_waiting(line : line_t) : boolean;
begin
  return exists i : slot_t do queue[i].valid & queue[i].line = line end;
end;

function way_referenced(way : way_t) : boolean;
begin
  return exists i : slot_t do queue[i].valid & queue[i].way = way end;
end;

function credits() : 0..MQ_DEPTH;
var used : 0..MQ_DEPTH+2;
begin
  used := queue_count();
  if input.kind = K_READ | input.kind = K_WRITE then
    used := used + 1;
  end;
  if lookup.kind = K_READ | lookup.kind = K_WRITE then
    used := used + 1;
  end;
  if used >= MQ_DEPTH then
    return 0;
  end;
  return MQ_DEPTH - used;
end;

procedure retire(slot : slot_t);
begin
  for i : slot_t do
    if queue[i].valid & queue[i].age > queue[slot].age then
      queue[i].age := queue[i].age - 1;
    end;
  end;
  undefine queue[slot];
  queue[slot].valid := false;
end;

function oldest_of_line(slot : slot_t) : boolean;
begin
  return !exists i : slot_t do
    queue[i].valid & queue[i].line = queue[slot].line & queue[i].age < queue[slot].age
  end;
end;

-- fill and write data are in: mark the way valid and start the replays
procedure try_complete(slot : slot_t);
var word : word_r;
begin
  alias m : queue[slot] do
    if m.primary & !m.complete & !m.victim_unread & !m.data_unwritten & !m.miss_unsent & !m.fill_pending
       & (forall s : sector_t do m.written[s] | m.mask[s] end) then
      word := word_now(m.way);
      assert word.tag = m.line "completing miss finds its way holding another line";
      word.valid := true;
      update_tag(m.way, word);
      m.complete := true;
      if m.write then
        retire(slot);
      end;
    end;
  end;
end;

function replay_ready(slot : slot_t) : boolean;
begin
  return queue[slot].valid & !queue[slot].replay_issued & oldest_of_line(slot)
    & (queue[slot].primary -> queue[slot].complete)
    & (!queue[slot].primary -> !exists i : slot_t do
         queue[i].valid & queue[i].primary & queue[i].line = queue[slot].line
       end);
end;

function victim_ready(slot : slot_t) : boolean;
begin
  return queue[slot].valid & queue[slot].victim_unread & !queue[slot].victim_issued
    & !eviction.valid & !eviction_reserved
    & !exists i : slot_t do queue[i].valid & queue[i].victim_unread & queue[i].age < queue[slot].age end;
end;

function data_ready(slot : slot_t) : boolean;
begin
  return queue[slot].valid & queue[slot].primary & queue[slot].data_unwritten & !queue[slot].data_issued
    & !queue[slot].victim_unread;
end;

-- the oldest miss whose message may go: every eviction of an earlier miss has been sent
function miss_ready(slot : slot_t) : boolean;
begin
  return queue[slot].valid & queue[slot].primary & queue[slot].miss_unsent
    & !eviction.valid & !eviction_reserved
    & !exists i : slot_t do queue[i].valid & queue[i].victim_unread & queue[i].age <= queue[slot].age end
    & !exists i : slot_t do
        queue[i].valid & queue[i].primary & queue[i].miss_unsent & queue[i].age < queue[slot].age
      end;
end;

function fill_space() : boolean;
begin
  return forall b : sector_t do !fill_buffer[b].valid end;
end;

function quiet() : boolean;
begin
  return queue_count() = 0 & input.kind = K_NONE & lookup.kind = K_NONE & line_register.kind = X_NONE
    & !eviction.valid & !eviction_reserved & !eviction_bus[0].valid & !eviction_bus[1].valid & !write_valid
    & (forall w : way_t do !tag_buffer[w] end)
    & (forall b : sector_t do !fill_buffer[b].valid end);
end;

-- way chosen by the plan's policy from the state in acceptance order
function policy_way() : way_t;
begin
  for w : way_t do
    if !valid_now(w) & !way_referenced(w) then
      return w;
    end;
  end;
  if !way_referenced(policy_lru) then
    return policy_lru;
  end;
  return 1 - policy_lru;
end;

procedure clear_op(var op : op_r);
begin
  undefine op;
  op.kind := K_NONE;
end;

procedure clear_result(var result : result_r);
begin
  undefine result;
  result.kind := X_NONE;
end;

-- compare stage: tag compare, way choice, write enables and the data macro access at the next edge
procedure compare(op : op_r; lru_seen : way_t);
var hit : boolean;
var way : way_t;
var word : word_r;
var slot : slot_t;
var waiting : boolean;
var found : boolean;
begin
  clear_result(line_register);

  if op.kind = K_READ | op.kind = K_WRITE then
    if FIX_MISS_CHECK_AT_COMPARE then
      waiting := line_waiting(op.line);
    else
      waiting := op.waiting;
    end;
    hit := false;
    for w : way_t do
      if holds_seen(w, op.line) then
        hit := true;
        way := w;
      end;
    end;

    if waiting then
      found := false;
      for i : slot_t do
        if !found & !queue[i].valid then
          slot := i;
          found := true;
        end;
      end;
      assert found "secondary miss finds no miss-queue entry";
      alias m : queue[slot] do
        m.valid := true;
        m.age := queue_count() - 1;
        m.line := op.line;
        m.write := op.kind = K_WRITE;
        m.mask := op.mask;
        m.primary := false;
        for i : slot_t do
          if queue[i].valid & queue[i].line = op.line & queue[i].primary then
            m.way := queue[i].way;
          end;
        end;
        if isundefined(m.way) then
          for i : slot_t do
            if queue[i].valid & queue[i].line = op.line & i != slot then
              m.way := queue[i].way;
            end;
          end;
        end;
        if m.write then
          m.wdata := op.wdata;
          for s : sector_t do
            if op.mask[s] then
              latest[op.line][s] := version_of(op.wdata[s]);
            end;
          end;
        else
          m.expect := current(op.line);
        end;
        m.victim_unread := false;
        m.victim_issued := false;
        m.data_unwritten := false;
        m.data_issued := false;
        m.miss_unsent := false;
        m.fill_pending := false;
        m.complete := false;
        m.replay_issued := false;
      end;

    elsif hit then
      lru := 1 - way;
      policy_lru := 1 - way;
      if op.kind = K_READ then
        line_register.kind := X_RESPONSE;
        line_register.line := op.line;
        line_register.data := data[way];
        line_register.expect := current(op.line);
      else
        word := word_seen(way);
        for s : sector_t do
          if op.mask[s] then
            data[way][s] := op.wdata[s];
            latest[op.line][s] := version_of(op.wdata[s]);
            word.dirty[s] := true;
          end;
        end;
        if word != word_now(way) then
          update_tag(way, word);
        end;
      end;

    else
      -- primary miss: invalid way first, else the pseudo-LRU way, never a way a miss-queue entry refers to
      found := false;
      for w : way_t do
        if !found & !valid_seen(w) & !way_referenced(w) then
          way := w;
          found := true;
        end;
      end;
      if !found then
        if !way_referenced(lru_seen) then
          way := lru_seen;
        else
          way := 1 - lru_seen;
        end;
      end;
      assert !way_referenced(way) "miss finds every way of its set taken";
      if CHECK_POLICY then
        assert way = policy_way() "way choice differs from the replacement policy";
      end;
      lru := 1 - way;
      policy_lru := 1 - way;

      found := false;
      for i : slot_t do
        if !found & !queue[i].valid then
          slot := i;
          found := true;
        end;
      end;
      assert found "primary miss finds no miss-queue entry";
      word := word_seen(way);
      alias m : queue[slot] do
        m.valid := true;
        m.age := queue_count() - 1;
        m.line := op.line;
        m.write := op.kind = K_WRITE;
        m.mask := op.mask;
        m.primary := true;
        m.way := way;
        if m.write then
          m.wdata := op.wdata;
          for s : sector_t do
            if op.mask[s] then
              latest[op.line][s] := version_of(op.wdata[s]);
            end;
          end;
        else
          m.expect := current(op.line);
        end;
        m.victim_unread := false;
        m.victim_issued := false;
        if word.valid & any_set(word.dirty) then
          if !eviction.valid & !eviction_reserved
             & !exists i : slot_t do queue[i].valid & queue[i].victim_unread end then
            -- victim read in the miss's own data cycle
            line_register.kind := X_EVICTION;
            line_register.line := word.tag;
            line_register.mask := word.dirty;
            line_register.data := data[way];
            eviction_reserved := true;
          else
            m.victim_unread := true;
          end;
        end;
        m.data_unwritten := m.write;
        m.data_issued := false;
        m.miss_unsent := !(m.write & forall s : sector_t do op.mask[s] end);
        m.fill_pending := false;
        for s : sector_t do
          m.written[s] := false;
        end;
        m.complete := false;
        m.replay_issued := false;
        if m.victim_unread then
          m.victim_line := word.tag;
          m.victim_mask := word.dirty;
        end;
      end;
      word.valid := false;
      word.tag := op.line;
      word.dirty := op.mask;
      update_tag(way, word);
      try_complete(slot);
    end;

  elsif op.kind = K_VICTIM_READ then
    alias m : queue[op.slot] do
      line_register.kind := X_EVICTION;
      line_register.line := m.victim_line;
      line_register.mask := m.victim_mask;
      line_register.data := data[m.way];
      eviction_reserved := true;
      m.victim_unread := false;
      m.victim_issued := false;
      undefine m.victim_line;
      undefine m.victim_mask;
      try_complete(op.slot);
    end;

  elsif op.kind = K_DATA_WRITE then
    alias m : queue[op.slot] do
      for s : sector_t do
        if m.mask[s] then
          data[m.way][s] := m.wdata[s];
        end;
      end;
      m.data_unwritten := false;
      m.data_issued := false;
      try_complete(op.slot);
    end;

  elsif op.kind = K_FILL_WRITE then
    slot := fill_buffer[op.beat].slot;
    alias b : fill_buffer[op.beat] do
      alias m : queue[slot] do
        assert m.valid & m.primary & m.fill_pending "fill beat for an entry that awaits none";
        if !(FIX_FILL_OTHER_SECTORS & m.write & m.mask[b.sector]) then
          data[m.way][b.sector] := b.value;
        end;
        m.written[b.sector] := true;
        if forall s : sector_t do m.written[s] end then
          m.fill_pending := false;
        end;
      end;
      undefine b;
      b.valid := false;
    end;
    try_complete(slot);

  elsif op.kind = K_REPLAY then
    alias m : queue[op.slot] do
      if m.write then
        word := word_now(m.way);
        assert word.valid & word.tag = m.line "replayed write finds its way holding another line";
        for s : sector_t do
          if m.mask[s] then
            data[m.way][s] := m.wdata[s];
            word.dirty[s] := true;
          end;
        end;
        if word != word_now(m.way) then
          update_tag(m.way, word);
        end;
      else
        line_register.kind := X_RESPONSE;
        line_register.line := m.line;
        line_register.data := data[m.way];
        line_register.expect := m.expect;
      end;
      retire(op.slot);
    end;
  end;
end;

-- one clock cycle of the bank, the victim buffer and the host interface
--   steer: nothing, a read, a write with its mask, or a granted slot filled with one bank operation
--   host: at most one of eviction grant, miss grant, write response and refill beats in a cycle, except that a
--   miss grant and a write response may meet, since a lookup in the cycle of the response is a case to check
-- writes are of sector 0 alone or of the whole line
function steer_line(steer : steer_t) : line_t;
begin
  if steer >= 1 & steer <= LINES then
    return steer - 1;
  elsif steer > LINES & steer <= 3 * LINES then
    return (steer - LINES - 1) / 2;
  end;
  return 0;
end;

function steer_code(steer : steer_t) : 1..3;
begin
  if steer > LINES & steer <= 3 * LINES & (steer - LINES - 1) % 2 = 0 then
    return 1;
  end;
  return 3;
end;

function slot_ready(grant : 0..8) : boolean;
begin
  switch grant
  case 0: return tag_buffer[0] & !tag_issued[0];
  case 1: return tag_buffer[1] & !tag_issued[1];
  case 2: return victim_ready(0);
  case 3: return victim_ready(1);
  case 4: return fill_buffer[0].valid & !fill_buffer[0].issued;
  case 5: return fill_buffer[1].valid & !fill_buffer[1].issued;
  case 6: return data_ready(0);
  case 7: return data_ready(1);
  else return exists i : slot_t do replay_ready(i) end;
  end;
end;

ruleset steer : steer_t; host : 0..6 do
  rule "cycle"
    (steer >= 1 & steer <= LINES -> requests_left > 0 & credits() > 0)
    & (steer > LINES & steer <= 3 * LINES -> requests_left > 0 & credits() > 0 & writes_left > 0)
    & (steer > 3 * LINES -> slot_ready(steer - 3 * LINES - 1))
    & (host = 1 -> eviction.valid & !eviction_bus[0].valid & !eviction_bus[1].valid
         & (!entry.valid | entry.line = eviction.line))
    & ((host = 2 | host = 4) -> exists i : slot_t do miss_ready(i) end)
    & ((host = 3 | host = 4) -> write_valid)
    & (host >= 5 -> refills[host - 5] & fill_space()
         & !exists i : slot_t do hit_reads[i] end)
    & !(steer = 0 & host = 0 & quiet())
  ==>
  var action : 0..3;
  var line : line_t;
  var code : 1..3;
  var grant : 0..8;
  var evict_grant : boolean;
  var miss_grant : boolean;
  var write_response : boolean;
  var refill : 0..MQ_DEPTH;
  var lru_input : way_t;
  var waiting_input : boolean;
  var op : op_r;
  var request : op_r;
  var hit : boolean;
  var miss_slot : slot_t;
  var miss_line : line_t;
  var arriving : eviction_r;
  var allocated : boolean;
  var hit_entry : boolean;
  var started : boolean;
  var space : boolean;
  var pending_hits : array [slot_t] of boolean;
  begin
    if steer = 0 then
      action := 0;
    elsif steer <= LINES then
      action := 1;
    elsif steer <= 3 * LINES then
      action := 2;
    else
      action := 3;
      grant := steer - 3 * LINES - 1;
    end;
    line := steer_line(steer);
    code := steer_code(steer);
    evict_grant := host = 1;
    miss_grant := host = 2 | host = 4;
    write_response := host = 3 | host = 4;
    refill := host >= 5 ? host - 4 : 0;

    -- checks of the input stage and the victim buffer use the state before this edge
    space := fill_space();
    pending_hits := hit_reads;
    if miss_grant then
      for i : slot_t do
        if miss_ready(i) then
          miss_slot := i;
        end;
      end;
    end;
    lru_input := lru;
    if input.kind = K_READ | input.kind = K_WRITE then
      waiting_input := line_waiting(input.line);
    end;

    -- line register: response to the requester or line into the eviction buffer
    if line_register.kind = X_RESPONSE then
      for s : sector_t do
        assert line_register.data[s] = line_register.expect[s] "read returns data other than the latest write";
      end;
    elsif line_register.kind = X_EVICTION then
      eviction.valid := true;
      eviction.line := line_register.line;
      eviction.mask := line_register.mask;
      eviction.data := line_register.data;
      eviction_reserved := false;
    end;

    -- compare stage
    op := lookup;
    if FIX_LRU_FORWARDING then
      compare(op, lru);
    else
      compare(op, op.lru);
    end;

    -- input stage: a tag write writes the tag macro, anything else moves on to the compare stage
    clear_op(lookup);
    if input.kind = K_TAG_WRITE then
      tags[input.way] := input.word;
      if tag_buffer[input.way] & tag_pending[input.way] = input.word then
        tag_buffer[input.way] := false;
        undefine tag_pending[input.way];
      end;
      tag_issued[input.way] := false;
    elsif input.kind != K_NONE then
      lookup := input;
      if input.kind = K_READ | input.kind = K_WRITE then
        lookup.lru := lru_input;
        lookup.waiting := waiting_input;
      end;
    end;

    -- input register: a request or a granted slot
    clear_op(input);
    if action = 1 | action = 2 then
      request.kind := action = 1 ? K_READ : K_WRITE;
      request.line := line;
      for s : sector_t do
        request.mask[s] := action = 2 & mask_of(code, s);
        if request.mask[s] then
          request.wdata[s] := encode(line, WRITES - writes_left + 1);
        end;
      end;
      requests_left := requests_left - 1;
      if action = 2 then
        writes_left := writes_left - 1;
      end;
      input := request;
    elsif action = 3 then
      if grant = 0 | grant = 1 then
        input.kind := K_TAG_WRITE;
        input.way := grant;
        input.word := tag_pending[grant];
        tag_issued[grant] := true;
      elsif grant = 2 | grant = 3 then
        input.kind := K_VICTIM_READ;
        input.slot := grant - 2;
        queue[grant - 2].victim_issued := true;
      elsif grant = 4 | grant = 5 then
        input.kind := K_FILL_WRITE;
        input.beat := grant - 4;
        fill_buffer[grant - 4].issued := true;
      elsif grant = 6 | grant = 7 then
        input.kind := K_DATA_WRITE;
        input.slot := grant - 6;
        queue[grant - 6].data_issued := true;
      else
        for i : slot_t do
          if replay_ready(i) & input.kind = K_NONE then
            input.kind := K_REPLAY;
            input.slot := i;
            queue[i].replay_issued := true;
          end;
        end;
      end;
    end;

    -- victim buffer: eviction beat 0 and a miss lookup may arrive in one cycle
    -- the eviction bus has two register stages and the miss bus none, so that a lookup can meet its line's allocation
    arriving := eviction_bus[1];
    eviction_bus[1] := eviction_bus[0];
    undefine eviction_bus[0];
    eviction_bus[0].valid := false;
    if evict_grant then
      eviction_bus[0] := eviction;
      undefine eviction;
      eviction.valid := false;
    end;

    hit_entry := false;
    if miss_grant then
      miss_line := queue[miss_slot].line;
      assert !(eviction.valid & eviction.line = miss_line)
        & !(line_register.kind = X_EVICTION & line_register.line = miss_line)
        & !exists i : slot_t do queue[i].valid & queue[i].victim_unread & queue[i].victim_line = miss_line end
        "miss message sent while an eviction of its line is still in the bank";
      queue[miss_slot].miss_unsent := false;
      queue[miss_slot].fill_pending := true;
      hit := entry.valid & entry.line = miss_line;
      if FIX_ALLOCATION_BYPASS & arriving.valid & arriving.line = miss_line then
        hit := true;
      end;
      if hit then
        hit_reads[miss_slot] := true;
        hit_entry := true;
      else
        assert !(write_valid & write_line = miss_line) "refill issued while a writeback of its line is outstanding";
        refills[miss_slot] := true;
        refill_line[miss_slot] := miss_line;
      end;
    end;

    allocated := false;
    if arriving.valid then
      if entry.valid & entry.line = arriving.line then
        for s : sector_t do
          assert arriving.mask[s] | arriving.data[s] = entry.data[s]
            "merging eviction lacks the data of its victim entry";
          entry.mask[s] := entry.mask[s] | arriving.mask[s];
        end;
        entry.data := arriving.data;
        entry.dirty := true;
      else
        assert !entry.valid "eviction arrives with no free victim entry";
        entry.valid := true;
        entry.line := arriving.line;
        entry.mask := arriving.mask;
        entry.data := arriving.data;
        entry.dirty := true;
        entry.draining := false;
        entry.hits := 0;
      end;
      allocated := true;
    end;
    if hit_entry then
      assert entry.valid & entry.line = miss_line "victim hit on an entry that holds another line";
    end;

    -- write response: free the entry unless a hit read is pending or it merged after its burst read
    if write_response then
      for s : sector_t do
        assert write_data[s] != 0 "write burst carries data of no line";
        assert line_of(write_data[s]) = write_line & version_of(write_data[s]) >= version_of(memory[write_line][s])
          "host memory written with an older value or another line's data";
      end;
      memory[write_line] := write_data;
      write_valid := false;
      undefine write_line;
      undefine write_data;
      assert entry.valid & entry.draining "write response for an entry that is not draining";
      entry.draining := false;
      if entry.dirty then
      elsif FIX_WRITEBACK_MATCH & hit_entry then
      elsif entry.hits > 0 then
      else
        assert !entry.dirty "victim entry freed with data that was never written back";
        undefine entry;
        entry.valid := false;
      end;
    end;
    if hit_entry & entry.valid then
      entry.hits := entry.hits + 1;
    end;

    -- one victim data access starts per cycle: allocation, then hit read, then drain read
    started := allocated;
    for i : slot_t do
      if !started & pending_hits[i] & space & refill = 0 then
        assert entry.valid & entry.line = queue[i].line "victim fill from an entry that no longer holds its line";
        for s : sector_t do
          fill_buffer[s].valid := true;
          fill_buffer[s].issued := false;
          fill_buffer[s].slot := i;
          fill_buffer[s].sector := s;
          fill_buffer[s].value := entry.data[s];
        end;
        hit_reads[i] := false;
        entry.hits := entry.hits - 1;
        if entry.hits = 0 & !entry.dirty & !entry.draining then
          undefine entry;
          entry.valid := false;
        end;
        started := true;
      end;
    end;
    if !started & entry.valid & entry.dirty & !entry.draining & !write_valid then
      entry.dirty := false;
      entry.draining := true;
      write_valid := true;
      write_line := entry.line;
      write_data := entry.data;
    end;

    -- refill beats from host memory straight to the fill buffer
    if refill > 0 then
      for s : sector_t do
        fill_buffer[s].valid := true;
        fill_buffer[s].issued := false;
        fill_buffer[s].slot := refill - 1;
        fill_buffer[s].sector := s;
        fill_buffer[s].value := memory[refill_line[refill - 1]][s];
      end;
      refills[refill - 1] := false;
      undefine refill_line[refill - 1];
    end;
  end;
end;

startstate "reset"
begin
  for w : way_t do
    tags[w].valid := false;
    undefine tags[w].tag;
    for s : sector_t do
      tags[w].dirty[s] := false;
      data[w][s] := 0;
    end;
    tag_buffer[w] := false;
    undefine tag_pending[w];
    tag_issued[w] := false;
  end;
  lru := 0;
  policy_lru := 0;
  for i : slot_t do
    undefine queue[i];
    queue[i].valid := false;
    hit_reads[i] := false;
    refills[i] := false;
    undefine refill_line[i];
  end;
  for b : sector_t do
    undefine fill_buffer[b];
    fill_buffer[b].valid := false;
  end;
  undefine eviction;
  eviction.valid := false;
  eviction_reserved := false;
  clear_op(input);
  clear_op(lookup);
  clear_result(line_register);
  for b : 0..1 do
    undefine eviction_bus[b];
    eviction_bus[b].valid := false;
  end;
  undefine entry;
  entry.valid := false;
  write_valid := false;
  undefine write_line;
  undefine write_data;
  for l : line_t do
    for s : sector_t do
      memory[l][s] := encode(l, 0);
      latest[l][s] := 0;
    end;
  end;
  requests_left := REQUESTS;
  writes_left := WRITES;
  finished := false;
end;

-- the finished bank alternates between two states, so that only a bank that can never move again counts as deadlocked
rule "idle"
  quiet() & requests_left = 0
==>
begin
  finished := !finished;
end;

invariant "one way per line"
  forall l : line_t do
    forall w : way_t do
      forall v : way_t do
        w < v ->
          !((holds_now(w, l)
             | exists i : slot_t do queue[i].valid & queue[i].primary & queue[i].line = l & queue[i].way = w end)
           & (holds_now(v, l)
             | exists i : slot_t do queue[i].valid & queue[i].primary & queue[i].line = l & queue[i].way = v end))
      end
    end
  end;

invariant "bank copy contains the victim entry's data"
  forall w : way_t do
    (entry.valid & holds_now(w, entry.line)
     & !exists i : slot_t do queue[i].valid & queue[i].line = entry.line end)
      -> forall s : sector_t do dirty_now(w, s) | data[w][s] = entry.data[s] end
  end;

invariant "idle data is latest"
  quiet() ->
    forall l : line_t do
      forall s : sector_t do
        (exists w : way_t do holds_now(w, l) end)
          ? (exists w : way_t do holds_now(w, l) & data[w][s] = encode(l, latest[l][s]) end)
          : ((entry.valid & entry.line = l)
              ? entry.data[s] = encode(l, latest[l][s])
              : memory[l][s] = encode(l, latest[l][s]))
      end
    end;

