-- Commit protocol between the ctrl and syn domains, as built in tone_commit_control and tone_shadow

const
  P : 2;
  TONES : 2;
  FRAMES : 8;
  SUPERFRAMES : 4;
  COMMITS : 4;
  GENERATIONS : 4;
  RESETS : 1;
  BUSY_RUN : 2;
  BUSY_MASKS : 4;

  -- Planted faults. make model sets FAULT to each of these in a copy and
  -- expects the named property to fail.
  NO_FAULT : 0;
  ACK_AT_LANDING : 1;
  SWITCH_AT_SUPERFRAME : 2;
  READY_WITHOUT_DONE : 3;
  RESET_CLEARS_GENERATION : 4;
  FINISHED_LANDS_AGAIN : 5;
  ANSWER_WITHOUT_SERIAL : 6;
  FAULT : NO_FAULT;

type
  bank_t : 0..1;
  tone_t : 0..TONES-1;
  engine_t : 0..P-1;
  engine_count_t : 0..P;
  frame_t : 0..FRAMES-1;
  superframe_t : 0..SUPERFRAMES-1;
  commit_t : 0..COMMITS-1;
  generation_t : 0..GENERATIONS-1;
  reset_count_t : 0..RESETS;
  busy_mask_t : 0..BUSY_MASKS-1;
  busy_run_t : 0..BUSY_RUN;
  shadow_state_t : enum {SHADOW_IDLE, COPY, ISSUE, WAIT_DONE};
  syn_state_t : enum {IDLE, WAITING, LANDING, DONE};

var
  -- Host-table banks. Every entry holds the number of the commit whose copy wrote it.
  table : array [bank_t] of array [tone_t] of commit_t;

  -- ctrl: host requests and the copier
  ctrl_reset : boolean;
  ctrl_resets : reset_count_t;
  host_pending : boolean;
  host_timed : boolean;
  host_target : frame_t;
  shadow_state : shadow_state_t;
  copy_tone : tone_t;
  copy_bank : bank_t;
  copy_timed : boolean;
  copy_target : frame_t;
  next_commit : commit_t;

  -- ctrl: request and its held bus, and the synchronized syn levels
  request : boolean;
  request_timed : boolean;
  request_target : frame_t;
  request_bank : bank_t;
  request_commit : commit_t;
  request_serial : boolean;
  request_pulse : boolean;
  engaged_seen : boolean;
  done_seen : boolean;
  bank_seen : bank_t;

  -- syn: commit state machine
  syn_reset : boolean;
  syn_resets : reset_count_t;
  request_seen : boolean;
  syn_state : syn_state_t;
  pending_timed : boolean;
  pending_target : frame_t;
  pending_bank : bank_t;
  pending_commit : commit_t;
  settled : boolean;
  engaged : boolean;
  done : boolean;
  active_bank : bank_t;
  active_generation : generation_t;
  current_bank : bank_t;
  generation : generation_t;
  request_finished : boolean;
  finished_serial : boolean;
  answered_at_once : boolean;
  result_commit : commit_t;
  result_generation : generation_t;

  -- syn: superframe sequencing and the tones
  superframe : superframe_t;
  tone_index : tone_t;
  frame_bank : array [engine_t] of bank_t;
  frame_generation : array [engine_t] of generation_t;
  tone_known : array [tone_t] of boolean;
  tone_generation : array [tone_t] of generation_t;
  tone_table : array [tone_t] of commit_t;
  tone_busy_run : array [tone_t] of busy_run_t;

  -- Reference: where the waiting commit must land, and the table each frame must use
  due_frame : frame_t;
  due_late : boolean;
  live_table : commit_t;
  active_table : commit_t;
  frame_table : array [engine_t] of commit_t;
  orphan : boolean;
  syn_dropped : boolean;

  -- Reference: host commits made permanent so far, and the latest commit that
  -- ctrl issued, with the generation of its first landing
  permanent_count : generation_t;
  first_generation : generation_t;
  commit_permanent : boolean;

-- Helpers

function forward(origin : frame_t; goal : frame_t) : frame_t;
begin
  return (goal + FRAMES - origin) % FRAMES;
end;

function next_superframe_frame() : frame_t;
begin
  return ((superframe + 1) % SUPERFRAMES) * P;
end;

function busy_in(mask : busy_mask_t; engine : engine_t) : boolean;
var rest : busy_mask_t;
begin
  rest := mask;
  for step : engine_t do
    if step < engine then rest := rest / 2; end;
  end;
  return rest % 2 = 1;
end;

function busy_count(mask : busy_mask_t) : engine_count_t;
var count : engine_count_t;
begin
  count := 0;
  for engine : engine_t do
    if busy_in(mask, engine) then count := count + 1; end;
  end;
  return count;
end;

function ready() : boolean;
begin
  return !ctrl_reset & !request & !engaged_seen
         & (FAULT = READY_WITHOUT_DONE | !done_seen);
end;

-- A bank is syn's while a frame of this superframe selects it, while it is
-- active, and while a waiting commit names it.
function in_use(bank : bank_t) : boolean;
var used : boolean;
begin
  used := active_bank = bank | current_bank = bank | (syn_state = WAITING & pending_bank = bank);
  for engine : engine_t do
    used := used | frame_bank[engine] = bank;
  end;
  return used;
end;

-- ctrl buses that hold nothing

procedure drop_request_bus();
begin
  undefine request_timed;
  undefine request_target;
  undefine request_bank;
  undefine request_commit;
end;

procedure drop_copy();
begin
  undefine copy_tone;
  undefine copy_bank;
  undefine copy_timed;
  undefine copy_target;
end;

-- syn accepts a request

-- A request whose switch became permanent just before a syn reset is still
-- held by ctrl. syn answers it at once from the result bus, with engaged and
-- done rising on one clock. The serial keeps the next request from being
-- taken for it when syn never saw this one fall.
procedure accept();
begin
  engaged := true;
  if request_finished
     & (finished_serial = request_serial | FAULT = ANSWER_WITHOUT_SERIAL)
     & FAULT != FINISHED_LANDS_AGAIN then
    done := true;
    answered_at_once := true;
    syn_state := DONE;
  else
    pending_timed := request_timed;
    if request_timed then pending_target := request_target; else undefine pending_target; end;
    pending_bank := request_bank;
    pending_commit := request_commit;
    settled := false;
    syn_state := WAITING;
  end;
end;

-- The landing decision settles three syn clocks after a capture, so a request
-- captured in the last four clocks of a superframe counts from the next one.
-- A target up to half the frame range ahead is awaited, anything else is late.
procedure settle();
var next_frame : frame_t;
begin
  settled := true;
  next_frame := next_superframe_frame();
  if pending_timed then
    if forward(next_frame, pending_target) < FRAMES / 2 then
      due_frame := pending_target;
      due_late := false;
    else
      due_frame := next_frame;
      due_late := true;
    end;
  else
    due_frame := next_frame;
    due_late := false;
  end;
end;

procedure go_idle();
begin
  syn_state := IDLE;
  engaged := false;
  done := false;
  answered_at_once := false;
  undefine settled;
  undefine pending_timed;
  undefine pending_target;
  undefine pending_bank;
  undefine pending_commit;
  undefine due_frame;
  undefine due_late;
end;

-- The switch becomes permanent, and visible to ctrl, with the acknowledgement
procedure make_permanent();
begin
  done := true;
  syn_state := DONE;
  active_bank := pending_bank;
  active_generation := generation;
  if request_seen then
    request_finished := true;
    finished_serial := request_serial;
  end;
  active_table := pending_commit;
  permanent_count := (permanent_count + 1) % GENERATIONS;
  commit_permanent := true;
end;

-- Superframe end: acknowledgement, landing and the next superframe's frames

procedure end_superframe();
var next_frame : frame_t;
    distance : frame_t;
    on_time : boolean;
    late : boolean;
    lands : boolean;
    must_land : boolean;
    offset : frame_t;
begin
  next_frame := next_superframe_frame();
  on_time := false;
  late := false;
  lands := false;
  if syn_state = WAITING & request_seen & settled then
    if pending_timed then
      distance := forward(next_frame, pending_target);
      on_time := distance < P;
      late := distance >= FRAMES / 2;
    end;
    lands := !pending_timed | on_time | late;
  end;
  if on_time then offset := distance; else offset := 0; end;

  must_land := syn_state = WAITING & request_seen & settled;
  if must_land then must_land := forward(next_frame, due_frame) < P; end;
  assert lands = must_land "order: a commit lands in the wrong superframe";

  if syn_state = LANDING then make_permanent(); end;

  for engine : engine_t do
    if lands & (engine >= offset | FAULT = SWITCH_AT_SUPERFRAME) then
      frame_bank[engine] := pending_bank;
      frame_generation[engine] := (generation + 1) % GENERATIONS;
    else
      frame_bank[engine] := current_bank;
      frame_generation[engine] := generation;
    end;
    if lands & forward(next_frame, due_frame) <= engine then
      frame_table[engine] := pending_commit;
    else
      frame_table[engine] := live_table;
    end;
  end;

  if lands then
    assert forward(next_frame, due_frame) = offset & late = due_late
      "order: a commit lands at the wrong frame or with the wrong late flag";
    assert ctrl_reset | (request & pending_commit = request_commit)
      "order: syn lands a commit that ctrl is not waiting for";
    assert !commit_permanent "order: a commit lands again after its switch became permanent";
    current_bank := pending_bank;
    generation := (generation + 1) % GENERATIONS;
    if isundefined(first_generation) then first_generation := generation; end;
    assert generation = first_generation
      "order: a commit lands again with another generation";
    assert generation = (permanent_count + 1) % GENERATIONS
      "order: the generation does not count the permanent commits";
    result_commit := pending_commit;
    result_generation := generation;
    live_table := pending_commit;
    syn_state := LANDING;
    if FAULT = ACK_AT_LANDING then make_permanent(); end;
  end;

  superframe := (superframe + 1) % SUPERFRAMES;
  tone_index := 0;
end;

-- Host

rule "host writes COMMIT, immediate"
  !ctrl_reset & !host_pending
==>
begin
  host_pending := true;
  host_timed := false;
  undefine host_target;
end;

ruleset target : frame_t do
  rule "host writes COMMIT, timed"
    !ctrl_reset & !host_pending
  ==>
  begin
    host_pending := true;
    host_timed := true;
    host_target := target;
  end;
endruleset;

-- ctrl copier and request

rule "ctrl starts a copy"
  shadow_state = SHADOW_IDLE & host_pending & ready()
==>
begin
  copy_bank := 1 - bank_seen;
  copy_timed := host_timed;
  if host_timed then copy_target := host_target; else undefine copy_target; end;
  copy_tone := 0;
  host_pending := false;
  undefine host_timed;
  undefine host_target;
  shadow_state := COPY;
end;

rule "ctrl copies a tone"
  !ctrl_reset & shadow_state = COPY
==>
begin
  assert !in_use(copy_bank) "ownership: ctrl writes a bank that syn uses";
  table[copy_bank][copy_tone] := next_commit;
  if copy_tone = TONES - 1 then
    undefine copy_tone;
    shadow_state := ISSUE;
  else
    copy_tone := copy_tone + 1;
  end;
end;

rule "ctrl issues the request"
  shadow_state = ISSUE & ready()
==>
begin
  request := true;
  request_serial := !request_serial;
  request_timed := copy_timed;
  if copy_timed then request_target := copy_target; else undefine request_target; end;
  request_bank := 1 - bank_seen;
  request_commit := next_commit;
  assert request_bank = copy_bank "ownership: the request names a bank other than the copy";
  next_commit := (next_commit + 1) % COMMITS;
  undefine first_generation;
  commit_permanent := false;
  syn_dropped := false;
  drop_copy();
  shadow_state := WAIT_DONE;
end;

rule "ctrl takes the acknowledgement"
  !ctrl_reset & request & done_seen
==>
begin
  assert shadow_state = WAIT_DONE "message: acknowledgement while the copier waits for none";
  assert result_commit = request_commit "order: the acknowledgement belongs to another commit";
  assert result_generation = permanent_count
    "order: the acknowledged generation does not count the permanent commits";
  request := false;
  drop_request_bus();
  shadow_state := SHADOW_IDLE;
end;

-- ctrl reset

rule "ctrl reset asserts"
  !ctrl_reset & ctrl_resets < RESETS
==>
begin
  ctrl_reset := true;
  ctrl_resets := ctrl_resets + 1;
  orphan := orphan | request;
  request_pulse := request & !request_seen;
  request := false;
  host_pending := false;
  undefine host_timed;
  undefine host_target;
  drop_copy();
  shadow_state := SHADOW_IDLE;
end;

-- The reset lasts 16 ctrl clocks, which is longer than the round trip through
-- the synchronizers, so we release it only when both sides have caught up.
rule "ctrl reset releases"
  ctrl_reset & !request_seen & !request_pulse
  & engaged_seen = engaged & done_seen = done & bank_seen = active_bank
==>
begin
  ctrl_reset := false;
  if !engaged_seen then orphan := false; end;
  syn_dropped := false;
  drop_request_bus();
end;

-- Crossings from ctrl to syn

rule "request level reaches syn"
  request_seen != request
==>
begin
  request_seen := request;
  if !request then
    request_finished := false;
    undefine finished_serial;
  end;
  if !syn_reset then
    if request then
      assert syn_state = IDLE "message: request rises while syn is busy";
      accept();
    elsif syn_state = WAITING then
      go_idle();
    elsif syn_state = DONE then
      go_idle();
    else
      assert syn_state = LANDING "message: request falls while syn is idle";
    end;
  end;
end;

-- A request raised just before a ctrl reset is a short pulse, which the
-- synchronizer may catch or miss.
rule "request pulse reaches syn"
  request_pulse & !syn_reset
==>
begin
  request_pulse := false;
  request_seen := true;
  assert syn_state = IDLE "message: request pulse while syn is busy";
  accept();
end;

rule "request pulse is missed"
  request_pulse
==>
begin
  request_pulse := false;
end;

-- Crossings from syn to ctrl

-- engaged and done fall at least one syn clock after active_bank switches,
-- so with the crossings' routed skew under one syn period ctrl sees the bank
-- first. After a ctrl reset in mid-commit that clock is the only margin.
-- When syn answers a finished request at once, ctrl may see done and drop the
-- request before it sees engaged.
rule "engaged level reaches ctrl"
  engaged_seen != engaged & (engaged | bank_seen = active_bank)
==>
begin
  engaged_seen := engaged;
  if !ctrl_reset then
    if engaged then
      assert request | (answered_at_once & done_seen)
        "message: syn engages while ctrl has no request";
      syn_dropped := false;
    else
      assert !request | syn_dropped "message: syn disengages from a live request";
      orphan := false;
    end;
  end;
end;

-- done rises a superframe or more after engaged, so ctrl sees engaged first,
-- except for a request answered at once.
rule "done level reaches ctrl"
  done_seen != done & (done | bank_seen = active_bank)
  & (!done | engaged_seen = engaged | answered_at_once)
==>
begin
  done_seen := done;
  if !ctrl_reset then
    if done then
      assert (request & shadow_state = WAIT_DONE) | orphan "message: acknowledgement of no request";
    else
      assert !request | syn_dropped "message: acknowledgement withdrawn from a live request";
    end;
  end;
end;

rule "active bank reaches ctrl"
  bank_seen != active_bank
==>
begin
  bank_seen := active_bank;
  if !ctrl_reset then
    assert request | orphan | engaged_seen | done_seen "message: bank switch while ctrl has no commit";
  end;
end;

-- syn

rule "syn closes a dropped commit"
  !syn_reset & syn_state = DONE & !request_seen
==>
begin
  go_idle();
end;

rule "syn landing decision settles"
  !syn_reset & syn_state = WAITING & !settled
==>
begin
  settle();
end;

ruleset busy : busy_mask_t do
  rule "syn reads a tone"
    !syn_reset & !(syn_state = DONE & !request_seen)
    & (tone_index = TONES - 1 | busy = 0)
    & tone_busy_run[tone_index] + busy_count(busy) <= BUSY_RUN
  ==>
  var entry : commit_t;
      tone : tone_t;
  begin
    tone := tone_index;
    if syn_state = WAITING & !settled & tone != TONES - 1 then settle(); end;
    for engine : engine_t do
      assert !(shadow_state = COPY & copy_bank = frame_bank[engine])
        "ownership: syn reads a bank that ctrl is copying into";
      entry := table[frame_bank[engine]][tone];

      -- host change rule
      if busy_in(busy, engine) then
        tone_busy_run[tone] := tone_busy_run[tone] + 1;
      else
        tone_busy_run[tone] := 0;
        if !tone_known[tone] then
          assert entry = frame_table[engine] "data: a tone starts from the wrong table";
          tone_known[tone] := true;
          tone_generation[tone] := frame_generation[engine];
          tone_table[tone] := entry;
        elsif tone_generation[tone] != frame_generation[engine] then
          assert entry = frame_table[engine] "data: a tone applies the wrong table";
          tone_generation[tone] := frame_generation[engine];
          tone_table[tone] := entry;
        end;
        assert tone_table[tone] = frame_table[engine] "data: a free tone keeps a stale table";
      end;
    end;

    if tone = TONES - 1 then
      end_superframe();
    else
      tone_index := tone + 1;
    end;
  end;
endruleset;

-- syn reset

rule "syn reset asserts"
  !syn_reset & syn_resets < RESETS
==>
begin
  syn_reset := true;
  syn_resets := syn_resets + 1;
  syn_dropped := syn_dropped | request;
  go_idle();
  if FAULT = RESET_CLEARS_GENERATION then
    generation := 0;
  else
    generation := active_generation;
  end;
  superframe := 0;
  tone_index := 0;
  current_bank := active_bank;
  live_table := active_table;
  for engine : engine_t do
    frame_bank[engine] := active_bank;
    frame_generation[engine] := generation;
    frame_table[engine] := active_table;
  end;
  for tone : tone_t do
    tone_known[tone] := false;
    undefine tone_generation[tone];
    undefine tone_table[tone];
    tone_busy_run[tone] := 0;
  end;
end;

-- Like the ctrl reset, this one outlasts the synchronizers.
rule "syn reset releases"
  syn_reset & request_seen = request & !request_pulse & !engaged_seen & !done_seen
==>
begin
  syn_reset := false;
  if request_seen then accept(); end;
end;

-- Configuration: every entry disabled, bank 0 active

startstate
begin
  for bank : bank_t do
    for tone : tone_t do
      table[bank][tone] := 0;
    end;
  end;

  ctrl_reset := false;
  ctrl_resets := 0;
  host_pending := false;
  undefine host_timed;
  undefine host_target;
  shadow_state := SHADOW_IDLE;
  drop_copy();
  next_commit := 1;

  request := false;
  drop_request_bus();
  request_serial := false;
  request_pulse := false;
  engaged_seen := false;
  done_seen := false;
  bank_seen := 0;

  syn_reset := false;
  syn_resets := 0;
  request_seen := false;
  active_bank := 0;
  active_generation := 0;
  current_bank := 0;
  generation := 0;
  request_finished := false;
  undefine finished_serial;
  undefine result_commit;
  undefine result_generation;
  go_idle();

  superframe := 0;
  tone_index := 0;
  live_table := 0;
  active_table := 0;
  for engine : engine_t do
    frame_bank[engine] := 0;
    frame_generation[engine] := 0;
    frame_table[engine] := 0;
  end;
  for tone : tone_t do
    tone_known[tone] := false;
    undefine tone_generation[tone];
    undefine tone_table[tone];
    tone_busy_run[tone] := 0;
  end;
  orphan := false;
  syn_dropped := false;
  permanent_count := 0;
  undefine first_generation;
  commit_permanent := false;
end;

-- Properties

invariant "ownership: the active banks hold their tables"
  forall tone : tone_t do
    table[current_bank][tone] = live_table & table[active_bank][tone] = active_table
  end;

liveness "deadlock: every commit can finish"
  !ctrl_reset & !syn_reset & shadow_state = SHADOW_IDLE & !host_pending & !request
  & syn_state = IDLE & !engaged_seen & !done_seen;
