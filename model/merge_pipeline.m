-- Merge engine release pipeline, cycle by cycle

-- One rule firing is one clk_sys cycle, and every register takes its new
-- value at the end of the cycle from values read at its start. The release
-- strobe and the results reach the reorder banks through one input
-- register each. The release pipeline is cut to the cycles that touch
-- shared state:
--   input  swap decision from the commit state
--   A      entry read, entry clear, window move, bank swap
--   B      crossbar reads bit 0 of the subscription
--   C      crossbar reads bit 1, merged frame out
-- Each FIX_ constant is a rule of the specification. Setting one to 0
-- brings back the counterexample that made us adopt it.

const
  CRATES: 2;
  WINDOW: 2;
  EPOCHS: 4;
  BITS: 2;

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

type
  crate_t: 0..CRATES - 1;
  epoch_t: 0..EPOCHS - 1;
  index_t: 0..WINDOW - 1;
  bit_t: 0..BITS - 1;
  bank_t: 0..1;
  payload_t: 0..1;
  armed_t: 0..2;
  host_t: 0..5;

  entry_t: record
    held: boolean;
    epoch: epoch_t;
    payload: payload_t;
  end;

  stage_t: record
    valid: boolean;
    epoch: epoch_t;
    swap: boolean;
    bank: bank_t;
    expected_bank: bank_t;
    present: array [crate_t] of boolean;
    payload: array [crate_t] of payload_t;
    merged: array [bit_t] of payload_t;
  end;

var
  next_epoch: epoch_t;
  entry: array [crate_t] of array [index_t] of entry_t;

  subscription: array [bank_t] of array [bit_t] of crate_t;
  active: bank_t;
  commit_pending: boolean;
  commit_epoch: epoch_t;
  late_swap: boolean;

  stage_in: stage_t;
  stage_a: stage_t;
  stage_b: stage_t;

  -- reference
  accepted: array [crate_t] of array [epoch_t] of boolean;
  accepted_payload: array [crate_t] of array [epoch_t] of payload_t;
  selected: array [bit_t] of crate_t;
  last_released: epoch_t;
  spec_bank: bank_t;
  spec_pending: boolean;
  spec_ending: boolean;
  spec_epoch: epoch_t;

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

procedure empty_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clock(release: boolean;
                has_result: boolean; source: crate_t; result_epoch: epoch_t;
                result_payload: payload_t;
                host: host_t);
var
  next_in, next_a, next_b: stage_t;
  new_entry: array [crate_t] of array [index_t] of entry_t;
  new_next: epoch_t;
  new_active: bank_t;
  new_pending: boolean;
  new_commit: epoch_t;
  new_late_swap: boolean;
  window_base: epoch_t;
  k: index_t;
  write: boolean;
  cleared: boolean;
  bank_read: bank_t;
  ending: boolean;
begin
  new_entry := entry;
  new_next := next_epoch;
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

  -- release input register: swap decision
  if release then
    next_in.valid := true;
    next_in.epoch := next_epoch;
    next_in.swap := commit_pending & ahead(next_epoch, commit_epoch) <= 1;

    -- the first epoch at or above the commit epoch takes the new bank
    if spec_pending & !spec_ending & ahead(next_epoch, spec_epoch) <= 1 then
      spec_bank := 1 - spec_bank;
      spec_ending := true;
    endif;
    next_in.expected_bank := spec_bank;
  endif;

  -- stage A: read, clear, window, swap
  if stage_in.valid then
    next_a := stage_in;
    k := stage_in.epoch % WINDOW;
    for c: crate_t do
      next_a.present[c] := entry[c][k].held & entry[c][k].epoch = stage_in.epoch;
      if next_a.present[c] then
        next_a.payload[c] := entry[c][k].payload;
      else
        undefine next_a.payload[c];
      endif;
      new_entry[c][k].held := false;
      undefine new_entry[c][k].epoch;
      undefine new_entry[c][k].payload;
    endfor;
    new_next := (stage_in.epoch + 1) % EPOCHS;

    if stage_in.swap then
      if FIX_BANK = 1 then
        new_active := 1 - active;
        next_a.bank := 1 - active;
      else
        new_late_swap := true;
        next_a.bank := active;
      endif;
      new_pending := false;
      undefine new_commit;
    else
      next_a.bank := active;
    endif;
    for b: bit_t do
      selected[b] := subscription[stage_in.expected_bank][b];
    endfor;
  endif;

  -- the late swap of the variant without the fix
  if late_swap then
    new_active := 1 - active;
  endif;

  -- stage B: crossbar bit 0
  if stage_a.valid then
    next_b := stage_a;
    if FIX_BANK = 1 then
      bank_read := stage_a.bank;
    else
      bank_read := active;
    endif;
    next_b.bank := bank_read;
    next_b.merged[0] := source_bit(stage_a, subscription[bank_read][0]);
  endif;

  -- stage C: crossbar bit 1, merged frame out
  if stage_b.valid then
    if FIX_BANK = 1 then
      bank_read := stage_b.bank;
    else
      bank_read := active;
    endif;
    assert bank_read = stage_b.bank "subscription banks mixed in one merged frame";
    assert bank_read = stage_b.expected_bank "commit applied to the wrong epoch";

    assert ahead(stage_b.epoch, last_released) = 1 "epochs released out of order";
    last_released := stage_b.epoch;
    for c: crate_t do
      assert stage_b.present[c] = accepted[c][stage_b.epoch] "accepted result missing from its epoch, or a stale one present";
      if stage_b.present[c] then
        assert stage_b.payload[c] = accepted_payload[c][stage_b.epoch] "merged payload differs from the accepted result";
      endif;
      accepted[c][stage_b.epoch] := false;
      undefine accepted_payload[c][stage_b.epoch];
    endfor;
    assert stage_b.merged[0] = source_bit(stage_b, selected[0]) "bit 0 not from the selected source";
    assert source_bit(stage_b, subscription[bank_read][1]) = source_bit(stage_b, selected[1]) "bit 1 not from the selected source";
  endif;

  -- result into the reorder bank
  if has_result then
    window_base := next_epoch;
    if FIX_BYPASS = 1 & stage_in.valid then
      window_base := (stage_in.epoch + 1) % EPOCHS;
    endif;
    write := ahead(result_epoch, window_base) < WINDOW;
    k := result_epoch % WINDOW;
    cleared := stage_in.valid & k = stage_in.epoch % WINDOW;

    if write & entry[source][k].held & !cleared then
      -- a held entry of the window: the same epoch, so a duplicate
      assert entry[source][k].epoch = result_epoch "two epochs own one entry";
      write := false;
    endif;

    if write then
      if FIX_CLEAR = 1 | !cleared then
        new_entry[source][k].held := true;
        new_entry[source][k].epoch := result_epoch;
        new_entry[source][k].payload := result_payload;
      endif;
      if FIX_READ_FIRST = 0 & cleared then
        next_a.present[source] := result_epoch = stage_in.epoch;
        if next_a.present[source] then
          next_a.payload[source] := result_payload;
        else
          undefine next_a.payload[source];
        endif;
      endif;
      assert !accepted[source][result_epoch] "one crate owns one epoch twice";
      accepted[source][result_epoch] := true;
      accepted_payload[source][result_epoch] := result_payload;
    endif;
  endif;

  -- register bus: a shadow write that moves one bit to the other crate,
  -- or a commit armed for 0 to 2 epochs ahead
  if host >= 1 & host <= 2 then
    if !commit_pending then
      subscription[1 - active][host - 1] := 1 - subscription[1 - active][host - 1];
    endif;
  elsif host >= 3 then
    if !commit_pending | (FIX_ARM = 0 & stage_in.valid & stage_in.swap) then
      new_pending := true;
      new_commit := (next_epoch + host - 3) % EPOCHS;
    endif;
    if !spec_pending then
      spec_pending := true;
      spec_epoch := (next_epoch + host - 3) % EPOCHS;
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
  next_epoch := 0;
  for c: crate_t do
    for i: index_t do
      entry[c][i].held := false;
      undefine entry[c][i].epoch;
      undefine entry[c][i].payload;
    endfor;
    for e: epoch_t do
      accepted[c][e] := false;
      undefine accepted_payload[c][e];
    endfor;
  endfor;
  for b: bank_t do
    for j: bit_t do
      subscription[b][j] := 0;
    endfor;
  endfor;
  active := 0;
  commit_pending := false;
  undefine commit_epoch;
  late_swap := false;
  empty_stage(stage_in);
  empty_stage(stage_a);
  empty_stage(stage_b);
  undefine selected;
  last_released := EPOCHS - 1;
  spec_bank := 0;
  spec_pending := false;
  spec_ending := false;
  undefine spec_epoch;
end;

-- Releases come at least 20 cycles apart and the pipeline holds one
-- release at a time, so a release enters only an empty pipeline.
ruleset release: boolean; host: host_t do
  rule "cycle without result"
    !release | (!stage_in.valid & !stage_a.valid & !stage_b.valid & !late_swap)
  ==>
  begin
    clock(release, false, 0, 0, 0, host);
  end;
endruleset;

ruleset release: boolean; host: host_t; source: crate_t; offset: 0..3; p: payload_t do
  rule "cycle with result"
    !release | (!stage_in.valid & !stage_a.valid & !stage_b.valid & !late_swap)
  ==>
  begin
    clock(release, true, source, (next_epoch + EPOCHS - 1 + offset) % EPOCHS, p, host);
  end;
endruleset;

invariant "held entries lie in the window"
  forall c: crate_t do forall i: index_t do
    entry[c][i].held ->
      (ahead(entry[c][i].epoch, next_epoch) < WINDOW
       | (stage_in.valid & stage_in.epoch = entry[c][i].epoch))
  endforall endforall;

invariant "the commit matches its rule"
  spec_pending = commit_pending
  & (!stage_in.valid & !stage_a.valid & !stage_b.valid & !late_swap
     -> spec_bank = active);
