-- Epoch reorder and release, message level

-- We keep two crates, two reorder entries per crate and epoch numbers
-- modulo four. Relative to the next epoch to release an epoch is then
-- accepted (0 or 1 ahead), early (2 ahead) or late (1 behind), which is
-- every case the RTL distinguishes with its full 40-bit numbers. Each link
-- holds one result in flight. With two the model needs about eight minutes.

const
  CRATES: 2;
  WINDOW: 2;
  EPOCHS: 4;
  DEPTH: 1;

  -- Flush the reorder buffer when epoch numbering restarts. Setting it to
  -- 0 brings back the counterexample that made us adopt the rule.
  FIX_FLUSH: 1;

type
  crate_t: 0..CRATES - 1;
  epoch_t: 0..EPOCHS - 1;
  index_t: 0..WINDOW - 1;
  payload_t: 0..1;
  count_t: 0..DEPTH;
  position_t: 0..DEPTH - 1;

  result_t: record
    epoch: epoch_t;
    payload: payload_t;
  end;

  control_kind_t: enum { RELEASE, RESTART };

  control_t: record
    kind: control_kind_t;
    epoch: epoch_t;
  end;

  entry_t: record
    held: boolean;
    epoch: epoch_t;
    payload: payload_t;
  end;

  merge_state_t: enum { RUNNING, IN_RESET };

var
  -- time base and crates
  time_next: epoch_t;
  results_enabled: boolean;
  link_up: array [crate_t] of boolean;

  -- result links and the release path
  link: array [crate_t] of array [position_t] of result_t;
  link_count: array [crate_t] of count_t;
  control: control_t;
  control_full: boolean;

  -- merge engine
  merge_state: merge_state_t;
  synced: boolean;
  next_epoch: epoch_t;
  entry: array [crate_t] of array [index_t] of entry_t;

  -- reference: first accepted payload per crate and epoch
  expected: array [crate_t] of array [epoch_t] of result_t;
  expected_valid: array [crate_t] of array [epoch_t] of boolean;

function ahead(e: epoch_t; base: epoch_t): epoch_t;
begin
  return (e + EPOCHS - base) % EPOCHS;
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
  undefine entry[c][i].epoch;
  undefine entry[c][i].payload;
end;

procedure forget_expected();
begin
  for c: crate_t do
    for e: epoch_t do
      expected_valid[c][e] := false;
      undefine expected[c][e];
    endfor;
  endfor;
end;

startstate "reset"
begin
  time_next := 0;
  results_enabled := false;
  undefine control;
  control_full := false;
  merge_state := RUNNING;
  synced := true;
  next_epoch := 0;
  for c: crate_t do
    link_up[c] := true;
    flush_link(c);
    for i: index_t do
      clear_entry(c, i);
    endfor;
  endfor;
  forget_expected();
end;

-- Crate sends

-- A crate may send any epoch from one behind to two ahead of the time
-- base, any number of times. This covers normal, duplicate, early and
-- late results.
ruleset c: crate_t; offset: 0..3; p: payload_t do
  rule "crate sends result"
    results_enabled & link_up[c] & link_count[c] < DEPTH
  ==>
  begin
    link[c][link_count[c]].epoch := (time_next + EPOCHS - 1 + offset) % EPOCHS;
    link[c][link_count[c]].payload := p;
    link_count[c] := link_count[c] + 1;
  end;
endruleset;

-- Link faults

ruleset c: crate_t do
  rule "result lost on the link"
    link_count[c] > 0
  ==>
  begin
    pop_link(c);
  end;

  rule "link drops"
    link_up[c]
  ==>
  begin
    link_up[c] := false;
    flush_link(c);
  end;

  rule "link retrains"
    !link_up[c]
  ==>
  begin
    link_up[c] := true;
  end;
endruleset;

-- Time base

-- Results in flight reach the merge engine within one epoch, so a release
-- waits while a result that is already one epoch late is still in flight.
rule "time base releases"
  !control_full & !in_flight_late(time_next)
==>
begin
  control.kind := RELEASE;
  control.epoch := time_next;
  control_full := true;
  time_next := (time_next + 1) % EPOCHS;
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
  & link_count[0] = 0 & link_count[1] = 0
==>
begin
  control.kind := RESTART;
  undefine control.epoch;
  control_full := true;
  time_next := 0;
end;

-- Merge engine reset (clk_sys alone)

rule "merge engine reset asserted"
  merge_state != IN_RESET
==>
begin
  merge_state := IN_RESET;
  undefine next_epoch;
  for c: crate_t do
    for i: index_t do
      clear_entry(c, i);
    endfor;
  endfor;
  forget_expected();
end;

-- After reset the next epoch to release is 0, which may stand in any
-- relation to the time base, so every value is tried.
ruleset n: epoch_t do
  rule "merge engine reset released"
    merge_state = IN_RESET
  ==>
  begin
    merge_state := RUNNING;
    synced := false;
    next_epoch := n;
  end;
endruleset;

-- Merge engine receives a result

ruleset c: crate_t do
  rule "merge engine takes result"
    link_count[c] > 0
  ==>
  var r: result_t;
      i: index_t;
  begin
    r := link[c][0];
    pop_link(c);
    i := r.epoch % WINDOW;

    if merge_state = RUNNING then
      switch ahead(r.epoch, next_epoch)
      case 0, 1:
        if entry[c][i].held then
          -- same epoch: duplicate, first one kept
          assert entry[c][i].epoch = r.epoch "entry held by another epoch";
          assert expected_valid[c][r.epoch] "duplicate of a result never accepted";
        else
          entry[c][i].held := true;
          entry[c][i].epoch := r.epoch;
          entry[c][i].payload := r.payload;
          assert !expected_valid[c][r.epoch] "second owner of one entry";
          expected_valid[c][r.epoch] := true;
          expected[c][r.epoch] := r;
        endif;
      case 2:
        -- early, dropped
      case 3:
        -- late, dropped
        assert !expected_valid[c][r.epoch] "late result still held";
      endswitch;

    else
      -- ports deliver nothing into logic held in reset
    endif;
  end;
endruleset;

-- Merge engine receives a release or restart

rule "merge engine takes control"
  control_full
==>
var e: epoch_t;
    i: index_t;
begin
  control_full := false;

  if merge_state = IN_RESET then
    -- dropped at the port
  elsif control.kind = RESTART then
    assert !results_enabled "epoch numbering restarted with results enabled";
    if FIX_FLUSH = 1 then
      for c: crate_t do
        for k: index_t do
          clear_entry(c, k);
        endfor;
      endfor;
    endif;
    forget_expected();
    if FIX_FLUSH = 1 then
      next_epoch := 0;
      synced := true;
    else
      -- without the fix the engine learns of the restart from the releases
      synced := false;
    endif;
  else
    e := control.epoch;
    i := e % WINDOW;
    if ahead(e, next_epoch) >= WINDOW then
      -- outside the window: empty everything, every source absent
      assert !synced "release out of order";
      for c: crate_t do
        for k: index_t do
          clear_entry(c, k);
        endfor;
      endfor;
      forget_expected();
    else
      assert !synced | e = next_epoch "release out of order";
      -- epochs skipped after a reset leave the window unreleased
      if e != next_epoch then
        for c: crate_t do
          clear_entry(c, next_epoch % WINDOW);
          expected_valid[c][next_epoch] := false;
          undefine expected[c][next_epoch];
        endfor;
      endif;
      for c: crate_t do
        if entry[c][i].held then
          assert entry[c][i].epoch = e "stale entry released as present";
          assert expected_valid[c][e] "present source never accepted";
          assert entry[c][i].payload = expected[c][e].payload "merged payload differs from the first result";
        else
          assert !expected_valid[c][e] "accepted result missing from its epoch";
        endif;
        clear_entry(c, i);
        expected_valid[c][e] := false;
        undefine expected[c][e];
      endfor;
    endif;
    next_epoch := (e + 1) % EPOCHS;
    synced := true;
  endif;
  undefine control;
end;

-- Properties

invariant "held entries lie in the window"
  merge_state != RUNNING
  | forall c: crate_t do forall i: index_t do
      entry[c][i].held -> ahead(entry[c][i].epoch, next_epoch) < WINDOW
    endforall endforall;

invariant "merge engine follows the time base"
  merge_state != RUNNING | !synced | control_full | next_epoch = time_next;

liveness "epochs keep being released"
  control_full & control.kind = RELEASE;
