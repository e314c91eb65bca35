-- ============================================================================
-- skc_pipe.m  One bank's lookup pipeline, cycle by cycle
-- ============================================================================

const
  FRAMES       : 2;
  KEY_FRAMES   : 1;
  KEYS         : 2;
  MISS_DEPTH   : 2;
  LIST_DEPTH   : 2;
  MERGE_DEPTH  : 5;

  -- One bank holds three lookups between X and P, so three entries are held back.
  HELD_BACK    : 3;
  HIGH_WATER   : MERGE_DEPTH - HELD_BACK;

  -- earliest next broadcast after kack, from the key-change loop
  BROADCAST_GAP : 5;

  -- cycles after the register loads: kack high, fill written
  KACK_CYCLE   : 3;
  CHANGE_BOUND : 7;
  FILL_BOUND   : 10;

type
  Frame      : 0..FRAMES-1;
  Target     : 0..FRAMES;
  Key        : 0..KEYS-1;
  Kind       : enum { FETCH, STORE, PROBE };
  MissIndex  : 0..MISS_DEPTH-1;
  MissCount  : 0..MISS_DEPTH;
  ListIndex  : 0..LIST_DEPTH-1;
  ListCount  : 0..LIST_DEPTH;
  MergeCount : 0..MERGE_DEPTH;
  MergeIndex : 0..MERGE_DEPTH-1;
  Gap        : 0..BROADCAST_GAP;
  Wait       : 0..15;

  Stage : record
    valid  : boolean;
    kind   : Kind;
    target : Target;
    hit    : boolean;
    change : boolean;
  end;

  Way : record
    valid  : boolean;
    frame  : Frame;
    key    : Key;
    change : boolean;
  end;

  -- Entries of other sets are only counted. The modelled way has at most one entry.
  Merge : record
    count   : MergeCount;
    own     : boolean;
    own_pos : MergeIndex;
    change  : boolean;
  end;

  MissState : enum { MISS_FREE, MISS_UNSENT, MISS_SENT, MISS_FILLED };

  MissEntry : record
    state          : MissState;
    frame          : Frame;
    recorded       : boolean;
    recorded_key   : Key;
    data_key       : Key;
    data_change    : boolean;
    castout        : boolean;
    castout_frame  : Frame;
    castout_key    : Key;
    castout_change : boolean;
  end;

  FillState : enum { FILL_IDLE, FILL_WAIT, FILL_BUSY };

  ChangeState : enum { CHANGE_IDLE, CHANGE_WAIT, CHANGE_BUSY };

  RmwKind : enum { RMW_CHANGE, RMW_FILL, RMW_DRAIN };

  Rmw : record
    valid : boolean;
    kind  : RmwKind;
    phase : 1..2;
    own   : boolean;
  end;

  ListEntry : record
    frame : Frame;
    key   : Key;
  end;

var
  -- pipeline
  stage_r     : Stage;
  stage_p     : Stage;

  -- bank
  way         : Way;
  merge       : Merge;
  rmw         : Rmw;

  -- miss and fill
  miss        : array [MissIndex] of MissEntry;
  fill_state  : FillState;
  fill_entry  : MissIndex;
  fill_wait   : Wait;

  -- key change
  change_state  : ChangeState;
  change_frame  : Frame;
  change_key    : Key;
  change_wait   : Wait;
  change_busy   : boolean;
  gap           : Gap;
  list          : array [ListIndex] of ListEntry;
  list_count    : ListCount;

  -- memory
  mem_key     : array [Frame] of Key;
  mem_change  : array [Frame] of boolean;

  -- checker state
  change_owed : array [Frame] of boolean;


-- ============================================================================
-- Helpers
-- ============================================================================

function listed(f: Frame): boolean;
begin
  for i: ListIndex do
    if i < list_count & list[i].frame = f then
      return true;
    endif;
  endfor;
  return false;
end;

function newest_listed(f: Frame): Key;
var k: Key;
begin
  k := 0;
  for i: ListIndex do
    if i < list_count & list[i].frame = f then
      k := list[i].key;
    endif;
  endfor;
  return k;
end;

function current_key(f: Frame): Key;
begin
  return listed(f) ? newest_listed(f) : mem_key[f];
end;

function castout_pending(f: Frame): boolean;
begin
  return exists m: MissIndex do miss[m].castout & miss[m].castout_frame = f endexists;
end;

function open_miss(f: Frame): boolean;
begin
  return exists m: MissIndex do
    (miss[m].state = MISS_UNSENT | miss[m].state = MISS_SENT) & miss[m].frame = f
  endexists;
end;

function cached(f: Frame): boolean;
begin
  return way.valid & way.frame = f;
end;

function older_lookup(f: Frame): boolean;
begin
  return (stage_r.valid & stage_r.target = f) | (stage_p.valid & stage_p.target = f);
end;

function set_lookup(): boolean;
begin
  return (stage_r.valid & stage_r.target < FRAMES) | (stage_p.valid & stage_p.target < FRAMES);
end;

function change_ready(): boolean;
begin
  return change_state = CHANGE_WAIT & !rmw.valid &
         !older_lookup(change_frame) & !castout_pending(change_frame);
end;

function fill_ready(): boolean;
begin
  return fill_state = FILL_WAIT & !rmw.valid & !set_lookup();
end;

-- miss entries are kept in age order from index 0
procedure free_miss(m: MissIndex);
begin
  for n: MissIndex do
    if n >= m & n + 1 < MISS_DEPTH then
      miss[n] := miss[n + 1];
    endif;
  endfor;
  undefine miss[MISS_DEPTH - 1];
  miss[MISS_DEPTH - 1].state   := MISS_FREE;
  miss[MISS_DEPTH - 1].castout := false;
  if fill_state != FILL_IDLE & fill_entry > m then
    fill_entry := fill_entry - 1;
  endif;
end;

function offered_castout(): MissCount;
begin
  for m: MissIndex do
    if miss[m].castout & !listed(miss[m].castout_frame) then
      return m;
    endif;
  endfor;
  return MISS_DEPTH;
end;

function offered_miss(): MissCount;
begin
  for m: MissIndex do
    if miss[m].state = MISS_UNSENT then
      return m;
    endif;
  endfor;
  return MISS_DEPTH;
end;

procedure merge_remove_own();
begin
  merge.count := merge.count - 1;
  merge.own   := false;
  undefine merge.own_pos;
  undefine merge.change;
end;

procedure merge_allocate_own(c: boolean);
begin
  assert merge.count < MERGE_DEPTH "merge buffer overflow";
  merge.own     := true;
  merge.own_pos := merge.count;
  merge.change  := c;
  merge.count   := merge.count + 1;
end;


-- ============================================================================
-- Start state
-- ============================================================================

startstate "after sweep"
begin
  undefine stage_r;
  undefine stage_p;
  undefine way;
  undefine merge;
  undefine rmw;
  undefine miss;
  undefine list;

  stage_r.valid := false;
  stage_p.valid := false;
  way.valid     := false;
  merge.count   := 0;
  merge.own     := false;
  rmw.valid     := false;
  for m: MissIndex do
    miss[m].state   := MISS_FREE;
    miss[m].castout := false;
  endfor;

  fill_state := FILL_IDLE;
  undefine fill_entry;
  fill_wait  := 0;

  change_state := CHANGE_IDLE;
  undefine change_frame;
  undefine change_key;
  change_wait  := 0;
  change_busy  := false;
  gap          := 0;
  list_count   := 0;

  for f: Frame do
    mem_key[f]     := 0;
    mem_change[f]  := false;
    change_owed[f] := false;
  endfor;
end;


-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Inputs: the lookup offered at X, a fill for one sent miss, a broadcast for
-- one frame, kcb_commit and miss_ready.
ruleset kind: Kind; target: Target; fill_in: 0..MISS_DEPTH; broadcast_in: 0..KEY_FRAMES;
        commit_in: boolean; miss_ready: boolean do
  rule "cycle"
    (target < FRAMES | kind = FETCH) &
    (fill_in = MISS_DEPTH | (fill_state = FILL_IDLE & miss[fill_in].state = MISS_SENT)) &
    (broadcast_in = KEY_FRAMES | (change_state = CHANGE_IDLE & gap = 0 & list_count < LIST_DEPTH)) &
    (!commit_in | list_count > 0) &
    (!miss_ready | offered_castout() < MISS_DEPTH | offered_miss() < MISS_DEPTH)
  ==>
  var issue      : boolean;
      start      : RmwKind;
      starting   : boolean;
      writing    : boolean;
      hold_frame : boolean;
      pick       : MissCount;
      old_r      : Stage;
      old_p      : Stage;
      old_change : ChangeState;
      old_fill   : FillState;
      old_rmw    : Rmw;
      kack_now   : boolean;
      ready      : boolean;
      waiting_co : boolean;
      fill_frame : Frame;
  begin
    old_r      := stage_r;
    old_p      := stage_p;
    old_change := change_state;
    old_fill   := fill_state;
    old_rmw    := rmw;
    kack_now   := false;
    ready      := change_ready();
    if fill_in < MISS_DEPTH then
      fill_frame := miss[fill_in].frame;
    endif;
    waiting_co := change_state = CHANGE_WAIT & castout_pending(change_frame);

    -- miss port
    if miss_ready then
      pick := offered_castout();
      if pick < MISS_DEPTH then
        assert miss[pick].castout_key = mem_key[miss[pick].castout_frame] "castout crosses a commit";
        mem_change[miss[pick].castout_frame] := mem_change[miss[pick].castout_frame] | miss[pick].castout_change;
        if miss[pick].castout_change then
          change_owed[miss[pick].castout_frame] := false;
        endif;
        miss[pick].castout := false;
        undefine miss[pick].castout_frame;
        undefine miss[pick].castout_key;
        undefine miss[pick].castout_change;
        if miss[pick].state = MISS_FILLED then
          free_miss(pick);
        endif;
      else
        pick := offered_miss();
        miss[pick].state       := MISS_SENT;
        miss[pick].data_key    := mem_key[miss[pick].frame];
        miss[pick].data_change := mem_change[miss[pick].frame];
      endif;
    endif;

    -- slot grant
    writing  := rmw.valid & rmw.phase = 2;
    starting := false;
    if !rmw.valid then
      if ready then
        start := RMW_CHANGE;  starting := true;
      elsif fill_ready() then
        start := RMW_FILL;    starting := true;
      elsif merge.count >= HIGH_WATER then
        start := RMW_DRAIN;   starting := true;
      endif;
    endif;

    -- lookup issue at X
    issue := !writing & !starting;
    if target < FRAMES then
      hold_frame := (change_state != CHANGE_IDLE & change_frame = target) |
                    fill_state != FILL_IDLE |
                    (rmw.valid & rmw.own);
      issue := issue & !hold_frame;
    endif;
    if kind != PROBE & merge.count >= MERGE_DEPTH - HELD_BACK then
      issue := false;
    endif;

    -- other drains take a slot no lookup wants
    if !rmw.valid & !starting & !issue & merge.count > 0 then
      start := RMW_DRAIN;  starting := true;
    endif;

    -- P: reference and change decision, merge buffer, miss allocation
    if old_p.valid then
      if old_p.target = FRAMES then
        if old_p.kind != PROBE then
          assert merge.count < MERGE_DEPTH "merge buffer overflow";
          merge.count := merge.count + 1;
        endif;
      elsif old_p.hit then
        assert cached(old_p.target) "hit way replaced before P";
        assert (old_p.change | (merge.own & merge.change)) = (way.change | (merge.own & merge.change))
          "lookup misses a change bit written after its read";
        if old_p.kind = FETCH & !merge.own then
          merge_allocate_own(false);
        elsif old_p.kind = STORE then
          if !old_p.change & !(merge.own & merge.change) then
            if merge.own then
              merge.change := true;
            else
              merge_allocate_own(true);
            endif;
          endif;
          change_owed[old_p.target] := true;
        endif;
      elsif !open_miss(old_p.target) then
        assert !cached(old_p.target) "a second miss for a cached frame";
        pick := MISS_DEPTH;
        for m: MissIndex do
          if pick = MISS_DEPTH & miss[m].state = MISS_FREE then
            pick := m;
          endif;
        endfor;
        if pick < MISS_DEPTH then
          miss[pick].state    := MISS_UNSENT;
          miss[pick].frame    := old_p.target;
          miss[pick].recorded := listed(old_p.target);
          if listed(old_p.target) then
            miss[pick].recorded_key := newest_listed(old_p.target);
          endif;
        endif;
      endif;
    endif;

    -- read-modify-write in flight
    if writing then
      switch rmw.kind
      case RMW_CHANGE:
        if cached(change_frame) then
          way.key    := change_key;
          way.change := false;
          if merge.own then
            merge_remove_own();
          endif;
        endif;
        change_owed[change_frame] := false;
        change_state := CHANGE_IDLE;
        undefine change_frame;
        undefine change_key;
        change_busy := false;

      case RMW_FILL:
        assert fill_wait + 1 <= FILL_BOUND "fill waits too long";
        assert !cached(miss[fill_entry].frame) "fill installs a frame already cached";
        if way.valid then
          assert !miss[fill_entry].castout "castout register busy";
          miss[fill_entry].castout        := true;
          miss[fill_entry].castout_frame  := way.frame;
          miss[fill_entry].castout_key    := way.key;
          miss[fill_entry].castout_change := way.change | (merge.own & merge.change);
          if merge.own then
            merge_remove_own();
          endif;
        endif;
        way.valid := true;
        way.frame := miss[fill_entry].frame;
        if miss[fill_entry].recorded then
          way.key    := miss[fill_entry].recorded_key;
          way.change := false;
        else
          way.key    := miss[fill_entry].data_key;
          way.change := miss[fill_entry].data_change;
        endif;
        miss[fill_entry].state := MISS_FILLED;
        undefine miss[fill_entry].recorded;
        undefine miss[fill_entry].recorded_key;
        undefine miss[fill_entry].data_key;
        undefine miss[fill_entry].data_change;
        if !miss[fill_entry].castout then
          free_miss(fill_entry);
        endif;
        fill_state := FILL_IDLE;
        undefine fill_entry;
        fill_wait  := 0;

      case RMW_DRAIN:
        -- the write takes the entry's bits as they stand now, so bits merged after the read are kept
        if rmw.own then
          assert merge.own & merge.own_pos = 0 "drained entry moved";
          way.change := way.change | merge.change;
          merge_remove_own();
        else
          merge.count := merge.count - 1;
          if merge.own then
            merge.own_pos := merge.own_pos - 1;
          endif;
        endif;
      endswitch;
      rmw.valid := false;
      undefine rmw.kind;
      undefine rmw.phase;
      undefine rmw.own;
    elsif rmw.valid then
      rmw.phase := 2;
      if rmw.kind = RMW_CHANGE then
        kack_now := true;
      endif;
    endif;

    -- new read-modify-write
    if starting then
      rmw.valid := true;
      rmw.kind  := start;
      rmw.phase := 1;
      switch start
      case RMW_CHANGE:
        rmw.own      := true;
        change_state := CHANGE_BUSY;
      case RMW_FILL:
        rmw.own    := true;
        fill_state := FILL_BUSY;
      case RMW_DRAIN:
        rmw.own := merge.own & merge.own_pos = 0;
      endswitch;
    endif;

    -- kack: list, recorded bytes
    if kack_now then
      assert list_count < LIST_DEPTH "key-change list overflow";
      assert change_busy | change_wait + 2 = KACK_CYCLE "kack late without contention";
      assert change_wait + 2 <= CHANGE_BOUND "key change waits too long";
      list[list_count].frame := change_frame;
      list[list_count].key   := change_key;
      list_count := list_count + 1;
      for m: MissIndex do
        if (miss[m].state = MISS_UNSENT | miss[m].state = MISS_SENT) & miss[m].frame = change_frame then
          miss[m].recorded     := true;
          miss[m].recorded_key := change_key;
        endif;
      endfor;
      gap  := BROADCAST_GAP;
      change_wait := 0;
    elsif gap > 0 then
      gap := gap - 1;
    endif;

    -- key-change wait counts cycles the bank could have served it
    if old_change = CHANGE_WAIT & change_state = CHANGE_WAIT then
      if !ready then
        change_busy := true;
      endif;
      if !waiting_co then
        change_wait := change_wait + 1;
      endif;
    elsif change_state = CHANGE_BUSY & !kack_now then
      change_wait := change_wait + 1;
    endif;

    -- commit retires the oldest listed change
    if commit_in then
      mem_key[list[0].frame]    := list[0].key;
      mem_change[list[0].frame] := false;
      for i: ListIndex do
        if i + 1 < list_count then
          list[i] := list[i + 1];
        endif;
      endfor;
      list_count := list_count - 1;
      undefine list[list_count];
    endif;

    -- broadcast input register
    if broadcast_in < KEY_FRAMES then
      change_state := CHANGE_WAIT;
      change_frame := broadcast_in;
      change_key   := (current_key(broadcast_in) + 1) % KEYS;
      change_wait  := 0;
      change_busy  := false;
    endif;

    -- fill register
    if fill_state != FILL_IDLE then
      fill_wait := fill_wait + 1;
    endif;
    if fill_in < MISS_DEPTH then
      fill_state := FILL_WAIT;
      for m: MissIndex do
        if miss[m].state = MISS_SENT & miss[m].frame = fill_frame then
          fill_entry := m;
        endif;
      endfor;
      fill_wait  := 0;
    endif;

    -- advance X, R, P
    stage_p := old_r;
    if issue then
      stage_r.valid  := true;
      stage_r.kind   := kind;
      stage_r.target := target;
      if target < FRAMES then
        stage_r.hit := cached(target);
        if cached(target) then
          assert way.key = current_key(target) "lookup reads a stale key";
        endif;
        if cached(target) then
          stage_r.change := way.change;
        else
          undefine stage_r.change;
        endif;
      else
        undefine stage_r.hit;
        undefine stage_r.change;
      endif;
    else
      undefine stage_r;
      stage_r.valid := false;
    endif;
  end;
endruleset;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "DR-1 change bit reaches the SRAM byte or the castout"
  forall f: Frame do
    change_owed[f] ->
      ((cached(f) & (way.change | (merge.own & merge.change))) |
       exists m: MissIndex do miss[m].castout & miss[m].castout_frame = f & miss[m].castout_change endexists)
  endforall;

invariant "merge buffer keeps one entry free"
  merge.count < MERGE_DEPTH;

invariant "cached key is the newest acknowledged key"
  way.valid ->
    (way.key = current_key(way.frame) |
     (change_state = CHANGE_BUSY & change_frame = way.frame));

cover "kack without contention"
  change_state = CHANGE_BUSY & rmw.valid & rmw.kind = RMW_CHANGE & rmw.phase = 1 &
  !change_busy & change_wait = 1;

cover "castout held for a listed frame"
  exists m: MissIndex do miss[m].castout & listed(miss[m].castout_frame) endexists;

cover "key change waits for a castout"
  change_state = CHANGE_WAIT & castout_pending(change_frame);

cover "store merges between a drain's read and write"
  rmw.valid & rmw.kind = RMW_DRAIN & rmw.own & stage_p.valid & stage_p.kind = STORE & stage_p.hit;

cover "fill waits for lookups to leave R and P"
  fill_state = FILL_WAIT & set_lookup();

cover "probe issued at the merge-buffer threshold"
  merge.count >= MERGE_DEPTH - HELD_BACK & stage_r.valid & stage_r.kind = PROBE;

cover "merge buffer one short of full"
  merge.count = MERGE_DEPTH - 1;

cover "miss queue full"
  forall m: MissIndex do miss[m].state != MISS_FREE endforall;

cover "fill installs a listed byte"
  rmw.valid & rmw.kind = RMW_FILL & rmw.phase = 2 & miss[fill_entry].recorded;

cover "key-change list full"
  list_count = LIST_DEPTH;
