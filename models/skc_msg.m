-- ============================================================================
-- skc_msg.m  Key-change protocol between cores, top, copies, memory
-- ============================================================================

const
  COPIES        : 2;
  FRAMES        : 2;
  KEY_FRAMES    : 1;
  KEY_SETS      : 3;
  LIMIT         : 2;
  LIST_DEPTH    : 2;
  MISS_DEPTH    : 2;
  CHANNEL_DEPTH : 4;

  -- Core 0 keeps miss_ready low from a miss request until its fill is taken.
  HOLD_CORE     : 0;

type
  Copy       : 0..COPIES-1;
  Frame      : 0..FRAMES-1;
  KeyFrame   : 0..KEY_FRAMES-1;
  Key        : 0..KEY_SETS;
  SetId      : 1..KEY_SETS;
  Count      : 0..KEY_SETS;
  ListIndex  : 0..LIST_DEPTH-1;
  ListCount  : 0..LIST_DEPTH;
  MissIndex  : 0..MISS_DEPTH-1;
  MissCount  : 0..MISS_DEPTH;
  SlotIndex  : 0..CHANNEL_DEPTH-1;
  SlotCount  : 0..CHANNEL_DEPTH;
  Grants     : 0..LIMIT;

  KeyByte : record
    key    : Key;
    change : boolean;
  end;

  Line : record
    valid : boolean;
    frame : Frame;
    byte  : KeyByte;
  end;

  Change : record
    frame : Frame;
    key   : Key;
    id    : SetId;
    core  : Copy;
  end;

  ListEntry : record
    frame : Frame;
    key   : Key;
  end;

  MissState : enum { MISS_UNSENT, MISS_SENT, MISS_FILLED };

  -- castout_epoch is checker state, the count of key sets on that frame the copy had applied
  MissEntry : record
    state         : MissState;
    frame         : Frame;
    recorded      : boolean;
    recorded_key  : Key;
    castout       : boolean;
    castout_frame : Frame;
    castout_change: boolean;
    castout_epoch : Count;
  end;

  MessageKind : enum { KSET, COMMIT };

  Message : record
    kind   : MessageKind;
    change : Change;
  end;

  Channel : record
    count : SlotCount;
    slot  : array [SlotIndex] of Message;
  end;

  Fill : record
    valid : boolean;
    frame : Frame;
    byte  : KeyByte;
  end;

  CopyState : record
    line          : Line;
    list          : array [ListIndex] of ListEntry;
    list_count    : ListCount;
    change        : Change;
    change_valid  : boolean;
    miss          : array [MissIndex] of MissEntry;
    miss_count    : MissCount;
  end;

var
  -- cores
  requested   : Count;
  owed        : array [Copy] of Count;
  fill        : array [Copy] of Fill;

  -- top
  ks_in       : array [Copy] of Change;
  ks_in_valid : array [Copy] of boolean;
  rr_next     : Copy;
  granted     : Count;
  outstanding : Grants;
  collect     : Change;
  collect_on  : boolean;
  ack_seen    : array [Copy] of boolean;
  commit_q    : array [0..LIMIT-1] of Change;
  commit_n    : Grants;
  broadcast   : array [Copy] of Channel;

  -- copies
  copy        : array [Copy] of CopyState;

  -- memory
  memory      : array [Frame] of KeyByte;
  committed   : Count;

  -- checker state
  mem_epoch   : array [Frame] of Count;
  grant_epoch : array [Frame] of Count;
  copy_epoch  : array [Copy] of array [Frame] of Count;
  store_epoch : array [Frame] of Count;


-- ============================================================================
-- Helpers
-- ============================================================================

function listed(c: Copy; f: Frame): boolean;
begin
  for i: ListIndex do
    if i < copy[c].list_count & copy[c].list[i].frame = f then
      return true;
    endif;
  endfor;
  return false;
end;

function newest_listed(c: Copy; f: Frame): Key;
var k: Key;
begin
  k := 0;
  for i: ListIndex do
    if i < copy[c].list_count & copy[c].list[i].frame = f then
      k := copy[c].list[i].key;
    endif;
  endfor;
  return k;
end;

function castout_pending(c: Copy; f: Frame): boolean;
begin
  for m: MissIndex do
    if m < copy[c].miss_count & copy[c].miss[m].castout & copy[c].miss[m].castout_frame = f then
      return true;
    endif;
  endfor;
  return false;
end;

function castout_held(c: Copy; m: MissIndex): boolean;
begin
  return listed(c, copy[c].miss[m].castout_frame);
end;

function miss_open(c: Copy; f: Frame): boolean;
begin
  for m: MissIndex do
    if m < copy[c].miss_count & copy[c].miss[m].state != MISS_FILLED & copy[c].miss[m].frame = f then
      return true;
    endif;
  endfor;
  return false;
end;

function offered_castout(c: Copy): MissCount;
begin
  for m: MissIndex do
    if m < copy[c].miss_count & copy[c].miss[m].castout & !castout_held(c, m) then
      return m;
    endif;
  endfor;
  return MISS_DEPTH;
end;

function offered_miss(c: Copy): MissCount;
begin
  for m: MissIndex do
    if m < copy[c].miss_count & copy[c].miss[m].state = MISS_UNSENT then
      return m;
    endif;
  endfor;
  return MISS_DEPTH;
end;

procedure send(c: Copy; kind: MessageKind; change: Change);
begin
  assert broadcast[c].count < CHANNEL_DEPTH "broadcast channel overflow";
  broadcast[c].slot[broadcast[c].count].kind := kind;
  broadcast[c].slot[broadcast[c].count].change := change;
  broadcast[c].count := broadcast[c].count + 1;
end;

procedure pop_message(c: Copy);
begin
  for s: SlotIndex do
    if s + 1 < broadcast[c].count then
      broadcast[c].slot[s] := broadcast[c].slot[s + 1];
    endif;
  endfor;
  broadcast[c].count := broadcast[c].count - 1;
  undefine broadcast[c].slot[broadcast[c].count];
end;

procedure free_miss(c: Copy; m: MissIndex);
begin
  for n: MissIndex do
    if n >= m & n + 1 < copy[c].miss_count then
      copy[c].miss[n] := copy[c].miss[n + 1];
    endif;
  endfor;
  copy[c].miss_count := copy[c].miss_count - 1;
  undefine copy[c].miss[copy[c].miss_count];
end;

procedure clear_castout(c: Copy; m: MissIndex);
begin
  copy[c].miss[m].castout := false;
  undefine copy[c].miss[m].castout_frame;
  undefine copy[c].miss[m].castout_change;
  undefine copy[c].miss[m].castout_epoch;
end;


-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine fill;
  undefine ks_in;
  undefine collect;
  undefine commit_q;
  undefine broadcast;
  undefine copy;
  undefine store_epoch;

  requested   := 0;
  rr_next     := 0;
  granted     := 0;
  outstanding := 0;
  collect_on  := false;
  commit_n    := 0;
  committed   := 0;

  for c: Copy do
    owed[c]        := 0;
    fill[c].valid  := false;
    ks_in_valid[c] := false;
    ack_seen[c]    := false;
    broadcast[c].count        := 0;
    copy[c].line.valid        := false;
    copy[c].list_count        := 0;
    copy[c].change_valid      := false;
    copy[c].miss_count        := 0;
    for f: Frame do
      copy_epoch[c][f] := 0;
    endfor;
  endfor;

  for f: Frame do
    memory[f].key    := 0;
    memory[f].change := false;
    mem_epoch[f]     := 0;
    grant_epoch[f]   := 0;
  endfor;
end;


-- ============================================================================
-- Cores
-- ============================================================================

-- key set request
ruleset c: Copy; f: KeyFrame do
  rule "core key set request"
    requested < KEY_SETS & !ks_in_valid[c]
  ==>
  begin
    requested            := requested + 1;
    ks_in_valid[c]       := true;
    ks_in[c].frame       := f;
    ks_in[c].key         := requested;
    ks_in[c].core        := c;
    undefine ks_in[c].id;
    owed[c]              := owed[c] + 1;
  end;
endruleset;

-- lookups, stores on frames that take key sets
ruleset c: Copy; f: Frame do
  rule "lookup"
    !(copy[c].change_valid & copy[c].change.frame = f)
  ==>
  var free: MissCount;
  begin
    if copy[c].line.valid & copy[c].line.frame = f then
      if f < KEY_FRAMES & !copy[c].line.byte.change then
        copy[c].line.byte.change := true;
        if isundefined(store_epoch[f]) then
          store_epoch[f] := copy_epoch[c][f];
        elsif store_epoch[f] < copy_epoch[c][f] then
          store_epoch[f] := copy_epoch[c][f];
        endif;
      endif;
    elsif !miss_open(c, f) & copy[c].miss_count < (c = HOLD_CORE ? MISS_DEPTH : 1) then
      free := copy[c].miss_count;
      copy[c].miss[free].state    := MISS_UNSENT;
      copy[c].miss[free].frame    := f;
      copy[c].miss[free].recorded := listed(c, f);
      if listed(c, f) then
        copy[c].miss[free].recorded_key := newest_listed(c, f);
      endif;
      copy[c].miss[free].castout  := false;
      copy[c].miss_count := free + 1;
    endif;
  end;
endruleset;

-- miss port: oldest castout not held, else oldest unsent miss
ruleset c: Copy do
  rule "core takes castout"
    offered_castout(c) < MISS_DEPTH & !(c = HOLD_CORE & fill[c].valid)
  ==>
  var pick: MissIndex;
      f: Frame;
  begin
    pick := offered_castout(c);
    f    := copy[c].miss[pick].castout_frame;
    assert copy[c].miss[pick].castout_epoch = mem_epoch[f] "castout crosses a commit";
    memory[f].change := memory[f].change | copy[c].miss[pick].castout_change;
    clear_castout(c, pick);
    if copy[c].miss[pick].state = MISS_FILLED then
      free_miss(c, pick);
    endif;
  end;

  rule "core takes miss request"
    offered_castout(c) = MISS_DEPTH & offered_miss(c) < MISS_DEPTH & !fill[c].valid
  ==>
  var pick: MissIndex;
      f: Frame;
  begin
    pick := offered_miss(c);
    f    := copy[c].miss[pick].frame;
    copy[c].miss[pick].state := MISS_SENT;
    fill[c].valid := true;
    fill[c].frame := f;
    fill[c].byte  := memory[f];
  end;
endruleset;

-- fill into the copy
ruleset c: Copy do
  rule "copy takes fill"
    fill[c].valid
  ==>
  var pick: MissIndex;
      found: boolean;
      f: Frame;
  begin
    found := false;
    f     := fill[c].frame;
    for m: MissIndex do
      if m < copy[c].miss_count & copy[c].miss[m].state = MISS_SENT & copy[c].miss[m].frame = f then
        pick  := m;
        found := true;
      endif;
    endfor;
    if !found then
      error "fill without a sent miss";
    endif;

    if copy[c].line.valid then
      assert !copy[c].miss[pick].castout "castout register busy";
      copy[c].miss[pick].castout       := true;
      copy[c].miss[pick].castout_frame := copy[c].line.frame;
      copy[c].miss[pick].castout_change := copy[c].line.byte.change;
      copy[c].miss[pick].castout_epoch := copy_epoch[c][copy[c].line.frame];
    endif;

    copy[c].line.valid := true;
    copy[c].line.frame := f;
    if copy[c].miss[pick].recorded then
      copy[c].line.byte.key    := copy[c].miss[pick].recorded_key;
      copy[c].line.byte.change := false;
    else
      copy[c].line.byte := fill[c].byte;
    endif;

    copy[c].miss[pick].state := MISS_FILLED;
    undefine copy[c].miss[pick].recorded;
    undefine copy[c].miss[pick].recorded_key;
    if !copy[c].miss[pick].castout then
      free_miss(c, pick);
    endif;

    fill[c].valid := false;
    undefine fill[c].frame;
    undefine fill[c].byte;
  end;
endruleset;


-- ============================================================================
-- Top
-- ============================================================================

-- collect and grant, round-robin from rr_next
rule "grant"
  !collect_on & outstanding < LIMIT & exists c: Copy do ks_in_valid[c] endexists
==>
var pick: Copy;
    found: boolean;
    f: Frame;
begin
  found := false;
  for step: Copy do
    if !found & ks_in_valid[(rr_next + step) % COPIES] then
      pick  := (rr_next + step) % COPIES;
      found := true;
    endif;
  endfor;

  granted    := granted + 1;
  collect    := ks_in[pick];
  collect.id := granted;
  collect_on := true;
  ks_in_valid[pick] := false;
  undefine ks_in[pick];
  rr_next     := (pick + 1) % COPIES;
  outstanding := outstanding + 1;

  f := collect.frame;
  grant_epoch[f] := grant_epoch[f] + 1;
  for c: Copy do
    ack_seen[c] := false;
    send(c, KSET, collect);
  endfor;
end;

-- acknowledgement collection
procedure take_kack(c: Copy);
begin
    if !collect_on | ack_seen[c] then
      error "kack with no change waiting for it";
    endif;
    ack_seen[c]  := true;
    if forall d: Copy do ack_seen[d] endforall then
      assert commit_n < LIMIT "commit queue overflow";
      commit_q[commit_n] := collect;
      commit_n   := commit_n + 1;
      collect_on := false;
      undefine collect;
      for d: Copy do
        ack_seen[d] := false;
      endfor;
    endif;
end;

-- key commit accepted by memory
rule "memory takes commit"
  commit_n > 0
==>
var head: Change;
begin
  head := commit_q[0];
  assert head.id = committed + 1 "commit out of grant order or repeated";

  memory[head.frame].key    := head.key;
  memory[head.frame].change := false;
  mem_epoch[head.frame]     := mem_epoch[head.frame] + 1;
  committed := committed + 1;

  assert owed[head.core] > 0 "ks_done without a key set";
  owed[head.core] := owed[head.core] - 1;

  for c: Copy do
    send(c, COMMIT, head);
  endfor;
  outstanding := outstanding - 1;

  for i: 0..LIMIT-2 do
    if i + 1 < commit_n then
      commit_q[i] := commit_q[i + 1];
    endif;
  endfor;
  commit_n := commit_n - 1;
  undefine commit_q[commit_n];
end;


-- ============================================================================
-- Copies
-- ============================================================================

-- broadcast input register
ruleset c: Copy do
  rule "copy takes broadcast"
    broadcast[c].count > 0
  ==>
  var message: Message;
  begin
    message := broadcast[c].slot[0];
    pop_message(c);
    switch message.kind
    case KSET:
      if copy[c].change_valid then
        error "key change while one is pending";
      endif;
      copy[c].change       := message.change;
      copy[c].change_valid := true;
    case COMMIT:
      if copy[c].list_count = 0 then
        error "commit with an empty key-change list";
      endif;
      assert copy[c].list[0].frame = message.change.frame & copy[c].list[0].key = message.change.key
        "commit retires a different change";
      for i: ListIndex do
        if i + 1 < copy[c].list_count then
          copy[c].list[i] := copy[c].list[i + 1];
        endif;
      endfor;
      copy[c].list_count := copy[c].list_count - 1;
      undefine copy[c].list[copy[c].list_count];
    endswitch;
  end;
endruleset;

-- update check, key write and kack
ruleset c: Copy do
  rule "copy applies key change"
    copy[c].change_valid & !castout_pending(c, copy[c].change.frame)
  ==>
  var f: Frame;
  begin
    f := copy[c].change.frame;
    assert copy[c].list_count < LIST_DEPTH "key-change list overflow";

    copy[c].list[copy[c].list_count].frame := f;
    copy[c].list[copy[c].list_count].key   := copy[c].change.key;
    copy[c].list_count := copy[c].list_count + 1;
    copy_epoch[c][f]   := copy_epoch[c][f] + 1;

    if copy[c].line.valid & copy[c].line.frame = f then
      copy[c].line.byte.key    := copy[c].change.key;
      copy[c].line.byte.change := false;
    endif;

    for m: MissIndex do
      if m < copy[c].miss_count & copy[c].miss[m].state != MISS_FILLED & copy[c].miss[m].frame = f then
        copy[c].miss[m].recorded     := true;
        copy[c].miss[m].recorded_key := copy[c].change.key;
      endif;
    endfor;

    copy[c].change_valid := false;
    undefine copy[c].change;
    take_kack(c);
  end;
endruleset;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "cached key equals memory or newest listed change"
  forall c: Copy do
    copy[c].line.valid ->
      copy[c].line.byte.key =
        (listed(c, copy[c].line.frame) ? newest_listed(c, copy[c].line.frame)
                                       : memory[copy[c].line.frame].key)
  endforall;

invariant "change bit set by a store is never lost"
  forall f: Frame do
    (!isundefined(store_epoch[f]) & store_epoch[f] = mem_epoch[f] & grant_epoch[f] = mem_epoch[f]) ->
      (memory[f].change |
       exists c: Copy do
         (copy[c].line.valid & copy[c].line.frame = f & copy[c].line.byte.change) |
         exists m: MissIndex do
           m < copy[c].miss_count & copy[c].miss[m].castout &
           copy[c].miss[m].castout_frame = f & copy[c].miss[m].castout_change
         endexists
       endexists)
  endforall;

invariant "granted and not commit-issued within limit"
  outstanding <= LIMIT & granted - committed = outstanding;

invariant "ks_done owed matches key sets not committed"
  forall c: Copy do
    owed[c] <= requested - committed
  endforall;

liveness "every key set commits and the miss queues drain"
  committed = requested &
  forall c: Copy do owed[c] = 0 & copy[c].miss_count = 0 & !fill[c].valid endforall;

cover "limit reached with a request waiting"
  outstanding = LIMIT & exists c: Copy do ks_in_valid[c] endexists;

cover "two changes listed in a copy"
  exists c: Copy do copy[c].list_count = LIST_DEPTH endexists;

cover "castout held for a listed frame"
  exists c: Copy do exists m: MissIndex do
    m < copy[c].miss_count & copy[c].miss[m].castout & castout_held(c, m)
  endexists endexists;

cover "key change waits for a castout"
  exists c: Copy do copy[c].change_valid & castout_pending(c, copy[c].change.frame) endexists;

cover "commit waits while a stored frame is cast out"
  commit_n > 0 &
  exists c: Copy do exists m: MissIndex do
    m < copy[c].miss_count & copy[c].miss[m].castout & copy[c].miss[m].castout_change
  endexists endexists;

cover "fill installs a listed byte"
  exists c: Copy do exists m: MissIndex do
    fill[c].valid & m < copy[c].miss_count & copy[c].miss[m].state = MISS_SENT &
    copy[c].miss[m].frame = fill[c].frame & copy[c].miss[m].recorded &
    copy[c].miss[m].recorded_key != fill[c].byte.key
  endexists endexists;

cover "hold core waits for its fill with a second miss queued"
  fill[HOLD_CORE].valid & offered_miss(HOLD_CORE) < MISS_DEPTH;
