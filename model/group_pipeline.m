-- Merge engine release pipeline with two result groups, cycle by cycle. Leaves out counters, payload values, scan steps after the first two, separate selects per group, a register write and a result in one cycle, and a restart beside a release.

-- One rule firing is one clk_sys cycle, and every register takes its new
-- value at the end of the cycle from values read at its start. The release
-- strobe, the restart strobe and the results reach the reorder banks
-- through one input register each. The pipeline is cut to the cycles that
-- touch shared state:
--   input  swap decision from the commit state (group-1 releases only)
--   A      entry read, entry clear, window move, bank swap
--   B      crossbar reads the select of the frame's group
--   C      crossbar reads it again, merged frame and send bit out
-- The time base sends the group-1 release of every epoch, then its group-2
-- release. Either can be silent (sent while results are disabled), and a
-- silent release moves its group's window in stage A and goes no further.
-- Releases enter only an empty
-- pipeline, as they are 20 cycles apart and the pipeline is 16 deep. A
-- clk_sys reset can come in any cycle. Each FIX_ constant is a rule of the
-- specification, and setting one to 0 brings back its counterexample.

const
  CRATES: 2;
  GROUPS: 2;
  WINDOW: 2;
  EPOCHS: 4;
  PAYLOADS: 1;

  -- Release 1 rules, now per group
  -- The window moves in stage A, so a result for the released epoch is late
  FIX_BYPASS: 1;
  -- Stage A reads an entry before a write in the same cycle
  FIX_READ_FIRST: 1;
  -- A result write wins over the release clear of the same entry
  FIX_CLEAR: 1;
  -- Arming a commit in the swap cycle is ignored
  FIX_ARM: 1;
  -- The crossbar uses the bank latched at release, not the live pointer
  FIX_BANK: 1;

  -- Group rules
  -- A release moves and bypasses only its own group's window
  FIX_GROUP_WINDOW: 1;
  -- A release clears only its own group's entries
  FIX_GROUP_CLEAR: 1;
  -- Only a group-1 release swaps the banks
  FIX_GROUP1_SWAP: 1;
  -- A group-2 release takes the active bank at stage A, not a copy made by
  -- the group-1 release, which a clk_sys reset clears
  FIX_ACTIVE_BANK: 1;
  -- A restart empties both groups
  FIX_FLUSH_BOTH: 1;
  -- Releases are sent while results are disabled too, as silent ones
  FIX_SILENT_RELEASE: 1;

type
  crate_t: 0..CRATES - 1;
  group_t: 0..GROUPS - 1;
  epoch_t: 0..EPOCHS - 1;
  index_t: 0..WINDOW - 1;
  bank_t: 0..1;
  payload_t: 0..PAYLOADS - 1;
  -- idle, toggle the selects of both groups in the shadow bank, arm a
  -- commit 0 or 1 epochs ahead
  host_t: 0..3;

  entry_t: record
    held: boolean;
    epoch: epoch_t;
    payload: payload_t;
  end;

  stage_t: record
    valid: boolean;
    restart: boolean;
    live: boolean;
    group: group_t;
    epoch: epoch_t;
    swap: boolean;
    bank: bank_t;
    expected_bank: bank_t;
    present: array [crate_t] of boolean;
    payload: array [crate_t] of payload_t;
    merged: payload_t;
  end;

var
  -- time base
  time_next: epoch_t;
  time_group: group_t;

  -- merge engine
  synced: array [group_t] of boolean;
  next_epoch: array [group_t] of epoch_t;
  entry: array [crate_t] of array [group_t] of array [index_t] of entry_t;

  subscription: array [bank_t] of array [group_t] of crate_t;
  active: bank_t;
  group1_bank: bank_t;
  commit_pending: boolean;
  commit_epoch: epoch_t;
  late_swap: boolean;

  stage_in: stage_t;
  stage_a: stage_t;
  stage_b: stage_t;

  -- reference
  accepted: array [crate_t] of array [group_t] of array [epoch_t] of boolean;
  accepted_payload: array [crate_t] of array [group_t] of array [epoch_t] of payload_t;
  selected: crate_t;
  spec_bank: bank_t;
  spec_pending: boolean;
  spec_ending: boolean;
  spec_epoch: epoch_t;
  frame_valid: boolean;
  frame_epoch: epoch_t;
  frame_bank: bank_t;

function ahead(e: epoch_t; base: epoch_t): epoch_t;
begin
  return (e + EPOCHS - base) % EPOCHS;
end;

function source_bit(s: stage_t; c: crate_t): payload_t;
begin
  if s.present[c] then
    return s.payload[c];
  else
    return 0;
  endif;
end;

function pipeline_empty(): boolean;
begin
  return !stage_in.valid & !stage_a.valid & !stage_b.valid & !late_swap;
end;

procedure empty_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_entry(var x: entry_t);
begin
  x.held := false;
  undefine x.epoch;
  undefine x.payload;
end;

procedure forget(c: crate_t; g: group_t; e: epoch_t);
begin
  accepted[c][g][e] := false;
  undefine accepted_payload[c][g][e];
end;

procedure forget_frame();
begin
  frame_valid := false;
  undefine frame_epoch;
  undefine frame_bank;
end;

procedure time_step();
begin
  if time_group = GROUPS - 1 then
    time_group := 0;
    time_next := (time_next + 1) % EPOCHS;
  else
    time_group := time_group + 1;
  endif;
end;

procedure clock(release: boolean; live: boolean; restart: boolean;
                has_result: boolean; source: crate_t; result_group: group_t;
                result_epoch: epoch_t; result_payload: payload_t;
                host: host_t);
var
  next_in, next_a, next_b: stage_t;
  new_entry: array [crate_t] of array [group_t] of array [index_t] of entry_t;
  new_next: array [group_t] of epoch_t;
  new_synced: array [group_t] of boolean;
  new_active: bank_t;
  new_pending: boolean;
  new_commit: epoch_t;
  new_late_swap: boolean;
  window_base: epoch_t;
  g: group_t;
  e: epoch_t;
  k: index_t;
  write: boolean;
  cleared: boolean;
  on_time: boolean;
  seen: boolean;
  in_window: boolean;
  bank_read: bank_t;
  ending: boolean;
  base_epoch: epoch_t;
  base_group: group_t;
begin
  base_epoch := time_next;
  base_group := time_group;
  new_entry := entry;
  new_next := next_epoch;
  new_synced := synced;
  new_active := active;
  new_pending := commit_pending;
  if commit_pending then
    new_commit := commit_epoch;
  else
    undefine new_commit;
  endif;
  new_late_swap := false;
  empty_stage(next_in);
  empty_stage(next_a);
  empty_stage(next_b);

  ending := spec_ending;

  -- time base: the release of (time_group, time_next)
  if release then
    next_in.valid := true;
    next_in.restart := false;
    next_in.live := live;
    next_in.group := time_group;
    next_in.epoch := time_next;
    next_in.swap := (time_group = 0 | FIX_GROUP1_SWAP = 0) & live
                    & commit_pending & ahead(time_next, commit_epoch) <= 1;

    -- the first live group-1 release at or above the commit epoch takes the
    -- new bank
    if time_group = 0 & live & spec_pending & !spec_ending & ahead(time_next, spec_epoch) <= 1 then
      spec_bank := 1 - spec_bank;
      spec_ending := true;
    endif;
    next_in.expected_bank := spec_bank;
    if time_group = 0 then
      forget_frame();
    endif;
    time_step();
  elsif restart then
    next_in.valid := true;
    next_in.restart := true;
    next_in.live := false;
    next_in.swap := false;
    time_next := 0;
    time_group := 0;
    forget_frame();
  endif;

  -- a release that the merge engine sees
  seen := stage_in.valid & !stage_in.restart & (stage_in.live | FIX_SILENT_RELEASE = 1);

  -- stage A: restart
  if stage_in.valid & stage_in.restart then
    for c: crate_t do
      for h: group_t do
        if h = 0 | FIX_FLUSH_BOTH = 1 then
          for i: index_t do
            clear_entry(new_entry[c][h][i]);
          endfor;
        endif;
        for x: epoch_t do
          forget(c, h, x);
        endfor;
      endfor;
    endfor;
    for h: group_t do
      new_next[h] := 0;
      new_synced[h] := true;
    endfor;
  endif;

  -- stage A: release read, clear, window, swap
  if seen then
    if stage_in.live then
      next_a := stage_in;
    endif;
    g := stage_in.group;
    e := stage_in.epoch;
    in_window := synced[g] & ahead(e, next_epoch[g]) < WINDOW;
    for c: crate_t do
      k := e % WINDOW;
      next_a.present[c] := in_window & entry[c][g][k].held & entry[c][g][k].epoch = e;
      if next_a.present[c] then
        next_a.payload[c] := entry[c][g][k].payload;
      else
        undefine next_a.payload[c];
      endif;
      -- every epoch from the next one up to e leaves the window, or all
      -- of them outside it
      for h: group_t do
        if h = g | FIX_GROUP_CLEAR = 0 then
          for i: index_t do
            if !in_window
               | (i + WINDOW - next_epoch[g] % WINDOW) % WINDOW <= ahead(e, next_epoch[g]) then
              clear_entry(new_entry[c][h][i]);
            endif;
          endfor;
        endif;
      endfor;
      -- the released epoch itself is checked and forgotten at stage C
      for x: epoch_t do
        if (x != e | !stage_in.live)
           & (!in_window | ahead(x, next_epoch[g]) <= ahead(e, next_epoch[g])) then
          forget(c, g, x);
        endif;
      endfor;
    endfor;
    for h: group_t do
      if h = g | FIX_GROUP_WINDOW = 0 then
        new_next[h] := (e + 1) % EPOCHS;
      endif;
    endfor;
    new_synced[g] := true;

    if !stage_in.live then
      -- silent: no bank, no frame
    elsif stage_in.swap then
      if FIX_BANK = 1 then
        new_active := 1 - active;
        next_a.bank := 1 - active;
      else
        new_late_swap := true;
        next_a.bank := active;
      endif;
      new_pending := false;
      undefine new_commit;
    elsif g = 1 & FIX_ACTIVE_BANK = 0 then
      next_a.bank := group1_bank;
    else
      next_a.bank := active;
    endif;
    if stage_in.live then
      if g = 0 & FIX_ACTIVE_BANK = 0 then
        group1_bank := next_a.bank;
      endif;
      if g = 0 then
        selected := subscription[stage_in.expected_bank][0];
      else
        selected := subscription[next_a.bank][1];
        next_a.expected_bank := next_a.bank;
      endif;
    endif;
  endif;

  -- the late swap of the variant without the fix
  if late_swap then
    new_active := 1 - active;
  endif;

  -- stage B: crossbar
  if stage_a.valid then
    next_b := stage_a;
    if FIX_BANK = 1 then
      bank_read := stage_a.bank;
    else
      bank_read := active;
    endif;
    next_b.bank := bank_read;
    next_b.merged := source_bit(stage_a, subscription[bank_read][stage_a.group]);
  endif;

  -- stage C: crossbar again, merged frame and send bit out
  if stage_b.valid then
    g := stage_b.group;
    e := stage_b.epoch;
    if FIX_BANK = 1 then
      bank_read := stage_b.bank;
    else
      bank_read := active;
    endif;
    assert bank_read = stage_b.bank "subscription banks mixed in one merged frame";
    assert bank_read = stage_b.expected_bank "commit applied to the wrong epoch";
    if g = 0 then
      frame_valid := true;
      frame_epoch := e;
      frame_bank := bank_read;
    else
      if frame_valid & frame_epoch = e then
        assert frame_bank = bank_read "epoch merged from two banks across its groups";
      endif;
      forget_frame();
    endif;

    for c: crate_t do
      assert stage_b.present[c] = accepted[c][g][e] "accepted result missing from its epoch, or a stale one present";
      if stage_b.present[c] then
        assert stage_b.payload[c] = accepted_payload[c][g][e] "merged payload differs from the accepted result";
      endif;
      forget(c, g, e);
    endfor;
    assert stage_b.merged = source_bit(stage_b, selected) "merged bit not from the selected source";
  endif;

  -- result into the reorder bank of its group
  if has_result then
    g := result_group;
    window_base := next_epoch[g];
    if stage_in.valid & stage_in.restart then
      window_base := 0;
    elsif FIX_BYPASS = 1 & seen & (stage_in.group = g | FIX_GROUP_WINDOW = 0) then
      window_base := (stage_in.epoch + 1) % EPOCHS;
    endif;
    write := synced[g] & ahead(result_epoch, window_base) < WINDOW;
    if seen & stage_in.group = g then
      -- a release outside the window makes every result of its cycle early
      write := write & ahead(stage_in.epoch, next_epoch[g]) < WINDOW;
    endif;
    k := result_epoch % WINDOW;
    cleared := seen
               & (stage_in.group = g | FIX_GROUP_CLEAR = 0)
               & new_entry[source][g][k].held != entry[source][g][k].held;

    if write & entry[source][g][k].held & !cleared then
      -- a held entry of the window: the same epoch, so a duplicate
      assert entry[source][g][k].epoch = result_epoch "two epochs own one entry";
      write := false;
    endif;

    if write then
      if FIX_CLEAR = 1 | !cleared then
        new_entry[source][g][k].held := true;
        new_entry[source][g][k].epoch := result_epoch;
        new_entry[source][g][k].payload := result_payload;
      endif;
      if FIX_READ_FIRST = 0 & cleared & stage_in.group = g then
        next_a.present[source] := result_epoch = stage_in.epoch;
        if next_a.present[source] then
          next_a.payload[source] := result_payload;
        else
          undefine next_a.payload[source];
        endif;
      endif;
      assert !accepted[source][g][result_epoch] "one crate owns one epoch twice";
      accepted[source][g][result_epoch] := true;
      accepted_payload[source][g][result_epoch] := result_payload;
    endif;

    -- A result that comes before its own release, while the engine is in
    -- step with the time base, is taken
    on_time := (base_group <= g & result_epoch = base_epoch) | ahead(result_epoch, base_epoch) = 1;
    if synced[g] & on_time then
      assert accepted[source][g][result_epoch] "result dropped before its release";
    endif;
  endif;

  -- register bus
  if host = 1 then
    if !commit_pending then
      for h: group_t do
        subscription[1 - active][h] := 1 - subscription[1 - active][h];
      endfor;
    endif;
  elsif host >= 2 then
    if !commit_pending | (FIX_ARM = 0 & stage_in.valid & stage_in.swap) then
      new_pending := true;
      new_commit := (time_next + host - 2) % EPOCHS;
    endif;
    if !spec_pending then
      spec_pending := true;
      spec_epoch := (time_next + host - 2) % EPOCHS;
    endif;
  endif;

  -- the specification's commit ends with the cycle after the swap decision
  if ending then
    spec_pending := false;
    spec_ending := false;
    undefine spec_epoch;
  endif;

  entry := new_entry;
  next_epoch := new_next;
  synced := new_synced;
  active := new_active;
  late_swap := new_late_swap;
  commit_pending := new_pending;
  if new_pending then
    commit_epoch := new_commit;
  else
    undefine commit_epoch;
  endif;
  stage_in := next_in;
  stage_a := next_a;
  stage_b := next_b;
end;

startstate "reset"
begin
  time_next := 0;
  time_group := 0;
  for g: group_t do
    synced[g] := true;
    next_epoch[g] := 0;
  endfor;
  for c: crate_t do
    for g: group_t do
      for i: index_t do
        clear_entry(entry[c][g][i]);
      endfor;
      for e: epoch_t do
        forget(c, g, e);
      endfor;
    endfor;
  endfor;
  for b: bank_t do
    for g: group_t do
      subscription[b][g] := 0;
    endfor;
  endfor;
  active := 0;
  group1_bank := 0;
  commit_pending := false;
  undefine commit_epoch;
  late_swap := false;
  empty_stage(stage_in);
  empty_stage(stage_a);
  empty_stage(stage_b);
  undefine selected;
  spec_bank := 0;
  spec_pending := false;
  spec_ending := false;
  undefine spec_epoch;
  forget_frame();
end;

-- control: 0 none, 1 release, 2 restart, 3 silent release
ruleset control: 0..3; host: host_t do
  rule "cycle without result"
    control = 0 | pipeline_empty()
  ==>
  begin
    clock(control = 1 | control = 3, control = 1, control = 2, false, 0, 0, 0, 0, host);
  end;
endruleset;

-- A result of either group for any epoch from one behind to two ahead of
-- the time base. None comes in the cycle after a restart strobe, which the
-- time base keeps four slots from the first result of the new numbering.
-- Register writes and results touch no common state, so a cycle carries
-- one or the other. A silent release moves the window in stage A exactly
-- as a live one does, so results meet live releases only.
ruleset control: 0..1; source: crate_t; group: group_t; offset: 0..3; p: payload_t do
  rule "cycle with result"
    (control = 0 | pipeline_empty()) & !(stage_in.valid & stage_in.restart)
  ==>
  begin
    clock(control = 1, true, false, true, source, group, (time_next + EPOCHS - 1 + offset) % EPOCHS, p, 0);
  end;
endruleset;

-- clk_sys reset, in any cycle. It empties the pipeline, the reorder banks
-- and a pending commit. The tables and the active bank are kept.
rule "clk_sys reset"
  true
==>
begin
  for c: crate_t do
    for g: group_t do
      for i: index_t do
        clear_entry(entry[c][g][i]);
      endfor;
      for e: epoch_t do
        forget(c, g, e);
      endfor;
    endfor;
  endfor;
  for g: group_t do
    synced[g] := false;
    next_epoch[g] := 0;
  endfor;
  if FIX_ACTIVE_BANK = 0 then
    group1_bank := 0;
  endif;
  commit_pending := false;
  undefine commit_epoch;
  late_swap := false;
  empty_stage(stage_in);
  empty_stage(stage_a);
  empty_stage(stage_b);
  undefine selected;
  spec_bank := active;
  spec_pending := false;
  spec_ending := false;
  undefine spec_epoch;
end;

invariant "held entries lie in their group's window"
  forall c: crate_t do forall g: group_t do forall i: index_t do
    entry[c][g][i].held ->
      (ahead(entry[c][g][i].epoch, next_epoch[g]) < WINDOW
       | (stage_in.valid & !stage_in.restart & stage_in.group = g
          & stage_in.epoch = entry[c][g][i].epoch))
  endforall endforall endforall;

invariant "the commit matches its rule"
  spec_pending = commit_pending
  & (pipeline_empty() -> spec_bank = active);
