-- Epoch reorder and release with two result groups, message level. Leaves out counters, payload values, link drops, commit epochs and group-2 enable changes.

-- Two crates, two groups, two reorder entries per crate and group, epoch
-- numbers modulo four. The time base sends the group-1 release of every
-- epoch and then its group-2 release. A release sent while results are
-- disabled is silent: it moves its group's window like any other, but
-- merges nothing and swaps no bank. Group 2 stays enabled. Switching it
-- off only makes its releases silent and stops its results, which results
-- disabled already cover.

const
  CRATES: 2;
  GROUPS: 2;
  WINDOW: 2;
  EPOCHS: 4;
  DEPTH: 1;
  PAYLOADS: 1;

  -- Each FIX_ constant is a rule of the specification. Setting one to 0
  -- brings back the counterexample that made us adopt it.

  -- A restart empties the entries of both groups
  FIX_FLUSH_BOTH: 1;
  -- Reorder entries are indexed by group as well as epoch
  FIX_GROUP_INDEX: 1;
  -- Each group has its own next epoch to release
  FIX_GROUP_WINDOW: 1;
  -- Only a group-1 release swaps the subscription banks
  FIX_GROUP1_SWAP: 1;
  -- A group-2 release reads the active bank rather than a copy that the
  -- group-1 release made, which a clk_sys reset would clear
  FIX_ACTIVE_BANK: 1;
  -- Releases are sent while results are disabled too, as silent ones, so
  -- both windows are in step when results come on
  FIX_SILENT_RELEASE: 1;

type
  crate_t: scalarset(CRATES);
  group_t: 0..GROUPS - 1;
  epoch_t: 0..EPOCHS - 1;
  index_t: 0..GROUPS * WINDOW - 1;
  payload_t: 0..PAYLOADS - 1;
  bank_t: 0..1;
  count_t: 0..DEPTH;
  position_t: 0..DEPTH - 1;

  result_t: record
    group: group_t;
    epoch: epoch_t;
    payload: payload_t;
  end;

  control_kind_t: enum { RELEASE, RESTART };

  control_t: record
    kind: control_kind_t;
    group: group_t;
    epoch: epoch_t;
    live: boolean;
  end;

  entry_t: record
    held: boolean;
    group: group_t;
    epoch: epoch_t;
    payload: payload_t;
  end;

  merge_state_t: enum { RUNNING, IN_RESET };

var
  -- time base and crates
  time_next: epoch_t;
  time_group: group_t;
  results_enabled: boolean;

  -- result links and the release path
  link: array [crate_t] of array [position_t] of result_t;
  link_count: array [crate_t] of count_t;
  control: control_t;
  control_full: boolean;

  -- merge engine
  merge_state: merge_state_t;
  synced: array [group_t] of boolean;
  next_epoch: array [group_t] of epoch_t;
  entry: array [crate_t] of array [index_t] of entry_t;
  active: bank_t;
  group1_bank: bank_t;
  commit_pending: boolean;

  -- reference: first accepted payload per crate, group and epoch, and the
  -- bank of the last group-1 frame
  expected: array [crate_t] of array [group_t] of array [epoch_t] of payload_t;
  expected_valid: array [crate_t] of array [group_t] of array [epoch_t] of boolean;
  frame_valid: boolean;
  frame_bank: bank_t;

function ahead(e: epoch_t; base: epoch_t): epoch_t;
begin
  return (e + EPOCHS - base) % EPOCHS;
end;

function entry_index(g: group_t; e: epoch_t): index_t;
begin
  if FIX_GROUP_INDEX = 1 then
    return g * WINDOW + e % WINDOW;
  else
    return e % WINDOW;
  endif;
end;

function in_flight_late(base: epoch_t): boolean;
begin
  for c: crate_t do
    for i: position_t do
      if i < link_count[c] & ahead(link[c][i].epoch, base) = EPOCHS - 1 then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure pop_link(c: crate_t);
begin
  for i: position_t do
    if i + 1 < link_count[c] then
      link[c][i] := link[c][i + 1];
    endif;
  endfor;
  undefine link[c][link_count[c] - 1];
  link_count[c] := link_count[c] - 1;
end;

procedure flush_link(c: crate_t);
begin
  undefine link[c];
  link_count[c] := 0;
end;

procedure clear_entry(c: crate_t; i: index_t);
begin
  entry[c][i].held := false;
  undefine entry[c][i].group;
  undefine entry[c][i].epoch;
  undefine entry[c][i].payload;
end;

procedure forget(c: crate_t; g: group_t; e: epoch_t);
begin
  expected_valid[c][g][e] := false;
  undefine expected[c][g][e];
end;

procedure forget_group(g: group_t);
begin
  for c: crate_t do
    for e: epoch_t do
      forget(c, g, e);
    endfor;
  endfor;
end;

procedure empty_group(g: group_t);
begin
  for c: crate_t do
    for i: index_t do
      if FIX_GROUP_INDEX = 0 | i / WINDOW = g then
        clear_entry(c, i);
      endif;
    endfor;
  endfor;
  forget_group(g);
end;

procedure forget_frame();
begin
  frame_valid := false;
  undefine frame_bank;
end;

procedure set_next(g: group_t; e: epoch_t);
begin
  if FIX_GROUP_WINDOW = 1 then
    next_epoch[g] := e;
  else
    for k: group_t do
      next_epoch[k] := e;
    endfor;
  endif;
end;

startstate "reset"
begin
  time_next := 0;
  time_group := 0;
  results_enabled := false;
  undefine control;
  control_full := false;
  merge_state := RUNNING;
  active := 0;
  group1_bank := 0;
  commit_pending := false;
  for g: group_t do
    synced[g] := true;
    next_epoch[g] := 0;
    forget_group(g);
  endfor;
  for c: crate_t do
    flush_link(c);
    for i: index_t do
      clear_entry(c, i);
    endfor;
  endfor;
  forget_frame();
end;

-- Crate sends

-- A crate may send either group for any epoch from one behind to two ahead
-- of the time base, any number of times. This covers normal, duplicate,
-- early and late results.
ruleset c: crate_t; g: group_t; offset: 0..3; p: payload_t do
  rule "crate sends result"
    results_enabled & link_count[c] < DEPTH
  ==>
  begin
    link[c][link_count[c]].group := g;
    link[c][link_count[c]].epoch := (time_next + EPOCHS - 1 + offset) % EPOCHS;
    link[c][link_count[c]].payload := p;
    link_count[c] := link_count[c] + 1;
  end;
endruleset;

-- Link faults. A link that drops loses its result and sends nothing until
-- it is up again, which the lost result and a crate that sends nothing
-- already cover.

ruleset c: crate_t do
  rule "result lost on the link"
    link_count[c] > 0
  ==>
  begin
    pop_link(c);
  end;
endruleset;

-- Time base

-- Results in flight reach the merge engine within one epoch, so a release
-- waits while a result that is already one epoch late is still in flight.
-- The group-1 release of an epoch comes first, then its group-2 release,
-- each live only while results are enabled.
procedure time_step();
begin
  if time_group = GROUPS - 1 then
    time_group := 0;
    time_next := (time_next + 1) % EPOCHS;
  else
    time_group := time_group + 1;
  endif;
end;

rule "time base releases"
  !control_full & !in_flight_late(time_next)
==>
begin
  control.kind := RELEASE;
  control.group := time_group;
  control.epoch := time_next;
  control.live := results_enabled;
  control_full := true;
  time_step();
end;

rule "host toggles results enable"
  control_full -> control.kind = RELEASE
==>
begin
  results_enabled := !results_enabled;
end;

-- A new epoch length applies only with results disabled, from an origin
-- at least 64 slots ahead, so every link has drained by then.
rule "time base restarts epoch numbering"
  !control_full & !results_enabled
  & forall c: crate_t do link_count[c] = 0 endforall
==>
begin
  control.kind := RESTART;
  undefine control.group;
  undefine control.epoch;
  undefine control.live;
  control_full := true;
  time_next := 0;
  time_group := 0;
  forget_frame();
end;

-- Commit of the shadow bank. Its epoch is left to the pipeline model, so
-- here the next release that may swap takes it.
rule "host arms commit"
  !commit_pending & merge_state = RUNNING
==>
begin
  commit_pending := true;
end;

-- Merge engine reset (clk_sys alone). The active bank survives it, a
-- pending commit does not.

rule "merge engine reset asserted"
  merge_state != IN_RESET
==>
begin
  merge_state := IN_RESET;
  commit_pending := false;
  if FIX_ACTIVE_BANK = 0 then
    group1_bank := 0;
  endif;
  for g: group_t do
    undefine next_epoch[g];
    empty_group(g);
  endfor;
  for c: crate_t do
    for i: index_t do
      clear_entry(c, i);
    endfor;
  endfor;
end;

-- After reset the next epoch to release is 0 for both groups, which may
-- stand in any relation to the time base, so every value is tried.
ruleset n: epoch_t do
  rule "merge engine reset released"
    merge_state = IN_RESET
  ==>
  begin
    merge_state := RUNNING;
    for g: group_t do
      synced[g] := false;
      next_epoch[g] := n;
    endfor;
  end;
endruleset;

-- Merge engine receives a result

ruleset c: crate_t do
  rule "merge engine takes result"
    link_count[c] > 0
  ==>
  var r: result_t;
      i: index_t;
      g: group_t;
  begin
    r := link[c][0];
    pop_link(c);
    g := r.group;
    i := entry_index(g, r.epoch);

    if merge_state = RUNNING & synced[g] then
      switch ahead(r.epoch, next_epoch[g])
      case 0, 1:
        if entry[c][i].held then
          -- same group and epoch: duplicate, first one kept
          assert entry[c][i].group = g "entry held by the other group";
          assert entry[c][i].epoch = r.epoch "entry held by another epoch";
          assert expected_valid[c][g][r.epoch] "duplicate of a result never accepted";
        else
          entry[c][i].held := true;
          entry[c][i].group := g;
          entry[c][i].epoch := r.epoch;
          entry[c][i].payload := r.payload;
          assert !expected_valid[c][g][r.epoch] "second owner of one entry";
          expected_valid[c][g][r.epoch] := true;
          expected[c][g][r.epoch] := r.payload;
        endif;
      case 2:
        -- early, dropped
      case 3:
        -- late, dropped
        assert !expected_valid[c][g][r.epoch] "late result still held";
      endswitch;

      -- A result of either group that comes before its own release, while
      -- the engine is in step with the time base, must be taken.
      if !control_full
         & ((time_group <= g & r.epoch = time_next)
            | ahead(r.epoch, time_next) = 1) then
        assert expected_valid[c][g][r.epoch] "result dropped before its release";
      endif;

    else
      -- dropped uncounted: in reset, or not yet in step
    endif;
  end;
endruleset;

-- Merge engine receives a release or restart

rule "merge engine takes control"
  control_full
==>
var e: epoch_t;
    g: group_t;
    i: index_t;
    bank: bank_t;
    in_window: boolean;
begin
  control_full := false;

  if merge_state = IN_RESET then
    -- dropped at the port, so no group-1 frame for this epoch
    if control.kind = RELEASE & control.group = 0 then
      forget_frame();
    endif;
  elsif control.kind = RESTART then
    assert !results_enabled "epoch numbering restarted with results enabled";
    empty_group(0);
    if FIX_FLUSH_BOTH = 1 then
      empty_group(1);
    else
      forget_group(1);
    endif;
    for k: group_t do
      next_epoch[k] := 0;
      synced[k] := true;
    endfor;
  elsif !control.live & FIX_SILENT_RELEASE = 0 then
    -- never sent
    if control.group = 0 then
      forget_frame();
    endif;
  else
    e := control.epoch;
    g := control.group;

    -- Bank. Only a live group-1 release can swap.
    if (g = 0 | FIX_GROUP1_SWAP = 0) & control.live & commit_pending then
      active := 1 - active;
      commit_pending := false;
    endif;
    if g = 0 | FIX_ACTIVE_BANK = 1 then
      bank := active;
    else
      bank := group1_bank;
    endif;
    if g = 0 then
      if FIX_ACTIVE_BANK = 0 & control.live then
        group1_bank := active;
      endif;
      if control.live then
        frame_valid := true;
        frame_bank := bank;
      else
        forget_frame();
      endif;
    else
      if frame_valid & control.live then
        assert frame_bank = bank "epoch merged from two banks across its groups";
      endif;
      forget_frame();
    endif;

    in_window := synced[g] & ahead(e, next_epoch[g]) < WINDOW;
    if !in_window then
      -- outside the window or not in step: empty the group, every source absent
      assert !synced[g] "release out of order";
      empty_group(g);
    else
      assert e = next_epoch[g] "release out of order";

      -- the released epoch and any skipped one before it leave the window
      for k: 0..WINDOW - 1 do
        if k < ahead(e, next_epoch[g]) then
          for c: crate_t do
            i := entry_index(g, (next_epoch[g] + k) % EPOCHS);
            clear_entry(c, i);
            forget(c, g, (next_epoch[g] + k) % EPOCHS);
          endfor;
        endif;
      endfor;

      i := entry_index(g, e);
      for c: crate_t do
        if entry[c][i].held & entry[c][i].epoch = e then
          assert entry[c][i].group = g "result of the other group merged";
          assert expected_valid[c][g][e] "present source never accepted";
          assert entry[c][i].payload = expected[c][g][e] "merged payload differs from the first result";
        else
          assert !expected_valid[c][g][e] "accepted result missing from its epoch";
        endif;
        clear_entry(c, i);
        forget(c, g, e);
      endfor;
    endif;
    set_next(g, (e + 1) % EPOCHS);
    synced[g] := true;
  endif;
  undefine control;
end;

-- Properties

invariant "held entries lie in their group's window"
  merge_state != RUNNING
  | forall c: crate_t do forall i: index_t do
      entry[c][i].held -> ahead(entry[c][i].epoch, next_epoch[entry[c][i].group]) < WINDOW
    endforall endforall;

invariant "merge engine follows the time base"
  merge_state != RUNNING | control_full
  | forall g: group_t do
      !synced[g]
      | next_epoch[g] = (time_next + (time_group > g ? 1 : 0)) % EPOCHS
    endforall;

liveness "epochs keep being released"
  control_full & control.kind = RELEASE;
