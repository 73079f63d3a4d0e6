const
  BANKS: 2;
  WORDS: 2;
  WINDOW: BANKS * WORDS;
  LENGTH: 2;
  RECORDS: 3;
  PRESET: 2;
  SKID: 1;

type
  chip_t: 0..WINDOW - 1;
  count_t: 0..WINDOW;
  bank_t: 0..BANKS - 1;
  record_t: 0..RECORDS;
  kind_t: enum { BURST, READOUT };
  phase_t: enum { IDLE, ESTIMATE, FIT_WAIT, SUBTRACT };
  owner_t: enum { FREE, LOOP, INTAKE };
  loop_state_t: enum { LOOP_IDLE, LOOP_REQUEST };
  intake_state_t: enum { INTAKE_IDLE, INTAKE_REQUEST, INTAKE_GRANTED };

  message_kind_t: enum {
    READ_REQUEST, READ_DATA,
    WRITE_REQUEST, WRITE_GRANT, WRITE_DATA, WRITE_DONE,
    COUNT, START, PROGRESS, FINISH, BEAT
  };

  value_t: record
    written: boolean;
    version: record_t;
  end;

  message_t: record
    kind: message_kind_t;
    chip: chip_t;
    id: record_t;
    subtract: boolean;
    failed: boolean;
    count: count_t;
    value: value_t;
  end;

  head_t: record
    id: record_t;
    kind: kind_t;
    start: chip_t;
  end;

  loop_t: record
    state: loop_state_t;
    chip: chip_t;
    id: record_t;
    value: value_t;
  end;

  readout_t: record
    id: record_t;
    next: count_t;
    final: chip_t;
    failed: boolean;
    reading: boolean;
    undelivered: 0..LENGTH;
  end;

var
  memory: array [chip_t] of value_t;
  reference: array [chip_t] of value_t;
  completed: record_t;
  presented: record_t;
  head: head_t;

  -- scheduler
  phase: phase_t;
  pass_id: record_t;
  pass_start: chip_t;
  pass_next: count_t;
  estimates: 0..LENGTH;
  count_seen: count_t;
  lock: array [chip_t] of boolean;
  writes_left: array [1..RECORDS] of 0..LENGTH;
  readout_busy: boolean;
  readout_next: count_t;
  readout_final: chip_t;

  -- intake
  written: count_t;
  received: count_t;
  intake: intake_state_t;

  -- write-back paths, read-out, bank ports
  loop: array [bank_t] of loop_t;
  readout: readout_t;
  owner: array [bank_t] of owner_t;

  -- links, one message each
  pass_to_bank: array [bank_t] of message_t;
  readout_to_bank: array [bank_t] of message_t;
  bank_to_loop: array [bank_t] of message_t;
  bank_to_readout: array [bank_t] of message_t;
  loop_to_bank: array [bank_t] of message_t;
  bank_to_loop_grant: array [bank_t] of message_t;
  intake_to_bank: array [bank_t] of message_t;
  bank_to_intake: array [bank_t] of message_t;
  bank_to_scheduler: array [bank_t] of message_t;
  intake_to_scheduler: message_t;
  scheduler_to_readout: message_t;
  readout_to_scheduler: message_t;
  readout_to_output: message_t;

function bank_of(c: count_t): bank_t;
begin
  return c % BANKS;
end;

function empty(m: message_t): boolean;
begin
  return isundefined(m.kind);
end;

function held_by_readout(c: chip_t): boolean;
begin
  return readout_busy & readout_next <= c & c <= readout_final;
end;

function quiet(): boolean;
begin
  for c: chip_t do
    if lock[c] then
      return false;
    end;
  end;
  return true;
end;

procedure send_read(var link: message_t; c: chip_t; id: record_t; subtract: boolean; failed: boolean);
begin
  link.kind := READ_REQUEST;
  link.chip := c;
  link.id := id;
  link.subtract := subtract;
  link.failed := failed;
end;

startstate
begin
  for c: chip_t do
    memory[c].written := c < PRESET;
    memory[c].version := 0;
    lock[c] := false;
  end;
  reference := memory;
  completed := 0;
  presented := 0;
  undefine head;
  phase := IDLE;
  undefine pass_id;
  undefine pass_start;
  undefine pass_next;
  estimates := 0;
  count_seen := PRESET;
  for r: 1..RECORDS do
    writes_left[r] := 0;
  end;
  readout_busy := false;
  undefine readout_next;
  undefine readout_final;
  written := PRESET;
  received := PRESET;
  intake := INTAKE_IDLE;
  for b: bank_t do
    loop[b].state := LOOP_IDLE;
    undefine loop[b].chip;
    undefine loop[b].id;
    undefine loop[b].value;
    owner[b] := FREE;
  end;
  undefine readout;
  undefine pass_to_bank;
  undefine readout_to_bank;
  undefine bank_to_loop;
  undefine bank_to_readout;
  undefine loop_to_bank;
  undefine bank_to_loop_grant;
  undefine intake_to_bank;
  undefine bank_to_intake;
  undefine bank_to_scheduler;
  undefine intake_to_scheduler;
  undefine scheduler_to_readout;
  undefine readout_to_scheduler;
  undefine readout_to_output;
end;

-- queue
ruleset kind: kind_t; start: 0..WINDOW - LENGTH do
  rule "present record"
    isundefined(head.id) & presented < RECORDS
  ==>
  begin
    presented := presented + 1;
    head.id := presented;
    head.kind := kind;
    head.start := start;
  end;
end;

-- scheduler
rule "dequeue burst"
  !isundefined(head.id) & head.kind = BURST & phase = IDLE
==>
begin
  if head.start + LENGTH <= count_seen then
    phase := ESTIMATE;
    pass_id := head.id;
    pass_start := head.start;
    pass_next := head.start;
    writes_left[head.id] := LENGTH;
  else
    cover "burst dropped" true;
    completed := completed + 1;
  end;
  undefine head;
end;

rule "dequeue read-out"
  !isundefined(head.id) & head.kind = READOUT
  & (forall r: 1..RECORDS do writes_left[r] = 0 end)
  & !readout_busy & empty(scheduler_to_readout)
==>
begin
  scheduler_to_readout.kind := START;
  scheduler_to_readout.id := head.id;
  scheduler_to_readout.chip := head.start;
  scheduler_to_readout.failed := head.start + LENGTH > count_seen;
  readout_busy := true;
  readout_next := head.start;
  readout_final := head.start + LENGTH - 1;
  undefine head;
end;

rule "estimation read"
  phase = ESTIMATE & pass_next < pass_start + LENGTH
  & !lock[pass_next] & empty(pass_to_bank[bank_of(pass_next)])
==>
begin
  send_read(pass_to_bank[bank_of(pass_next)], pass_next, pass_id, false, false);
  estimates := estimates + 1;
  pass_next := pass_next + 1;
end;

rule "fit"
  phase = ESTIMATE & pass_next = pass_start + LENGTH & estimates = 0
==>
begin
  phase := FIT_WAIT;
  undefine pass_next;
end;

rule "fit done"
  phase = FIT_WAIT
==>
begin
  phase := SUBTRACT;
  pass_next := pass_start;
end;

rule "subtraction read"
  phase = SUBTRACT & pass_next < pass_start + LENGTH
  & !lock[pass_next] & !held_by_readout(pass_next)
  & empty(pass_to_bank[bank_of(pass_next)])
==>
begin
  send_read(pass_to_bank[bank_of(pass_next)], pass_next, pass_id, true, false);
  lock[pass_next] := true;
  pass_next := pass_next + 1;
  if pass_next = pass_start + LENGTH then
    phase := IDLE;
    undefine pass_id;
    undefine pass_start;
    undefine pass_next;
  end;
end;

ruleset b: bank_t do
  rule "scheduler takes write-back done"
    !empty(bank_to_scheduler[b])
  ==>
  var
    m: message_t;
  begin
    m := bank_to_scheduler[b];
    undefine bank_to_scheduler[b];
    if m.kind != WRITE_DONE | !lock[m.chip] then
      error "scheduler: unexpected message from a bank";
    end;
    lock[m.chip] := false;
    writes_left[m.id] := writes_left[m.id] - 1;
    if writes_left[m.id] = 0 then
      completed := completed + 1;
    end;
  end;
end;

rule "scheduler takes write count"
  !empty(intake_to_scheduler)
==>
begin
  if intake_to_scheduler.kind != COUNT | intake_to_scheduler.count < count_seen then
    error "scheduler: unexpected message from intake";
  end;
  count_seen := intake_to_scheduler.count;
  undefine intake_to_scheduler;
end;

rule "scheduler takes read-out progress"
  !empty(readout_to_scheduler)
==>
begin
  if !readout_busy then
    error "scheduler: read-out message with no read-out";
  end;
  switch readout_to_scheduler.kind
  case PROGRESS:
    readout_next := readout_to_scheduler.chip + 1;
  case FINISH:
    readout_busy := false;
    undefine readout_next;
    undefine readout_final;
  else
    error "scheduler: unexpected message from read-out";
  end;
  undefine readout_to_scheduler;
end;

-- intake
rule "intake word arrives"
  received < WINDOW & received - written < SKID
==>
begin
  received := received + 1;
end;

rule "intake requests its bank"
  intake = INTAKE_IDLE & written < received & empty(intake_to_bank[bank_of(written)])
==>
begin
  intake_to_bank[bank_of(written)].kind := WRITE_REQUEST;
  intake_to_bank[bank_of(written)].chip := written;
  intake := INTAKE_REQUEST;
end;

ruleset b: bank_t do
  rule "intake takes bank reply"
    !empty(bank_to_intake[b])
  ==>
  var
    m: message_t;
  begin
    m := bank_to_intake[b];
    undefine bank_to_intake[b];
    if m.kind = WRITE_GRANT & intake = INTAKE_REQUEST & empty(intake_to_bank[b]) then
      intake_to_bank[b].kind := WRITE_DATA;
      intake_to_bank[b].chip := m.chip;
      intake_to_bank[b].value.written := true;
      intake_to_bank[b].value.version := 0;
      intake := INTAKE_GRANTED;
    elsif m.kind = WRITE_DONE & intake = INTAKE_GRANTED then
      written := written + 1;
      intake := INTAKE_IDLE;
      intake_to_scheduler.kind := COUNT;
      intake_to_scheduler.count := written;
    else
      error "intake: unexpected message from a bank";
    end;
  end;
end;

-- write-back path of each bank
ruleset b: bank_t do
  rule "loop takes read data"
    !empty(bank_to_loop[b]) & loop[b].state = LOOP_IDLE & empty(loop_to_bank[b])
  ==>
  var
    m: message_t;
  begin
    m := bank_to_loop[b];
    undefine bank_to_loop[b];
    if m.kind != READ_DATA then
      error "loop: unexpected message from a bank";
    end;
    if m.subtract then
      loop[b].state := LOOP_REQUEST;
      loop[b].chip := m.chip;
      loop[b].id := m.id;
      loop[b].value := m.value;
      loop_to_bank[b].kind := WRITE_REQUEST;
      loop_to_bank[b].chip := m.chip;
    else
      estimates := estimates - 1;
    end;
  end;

  rule "loop takes write grant"
    !empty(bank_to_loop_grant[b]) & empty(loop_to_bank[b])
  ==>
  begin
    if bank_to_loop_grant[b].kind != WRITE_GRANT | loop[b].state != LOOP_REQUEST then
      error "loop: unexpected grant";
    end;
    undefine bank_to_loop_grant[b];
    loop_to_bank[b].kind := WRITE_DATA;
    loop_to_bank[b].chip := loop[b].chip;
    loop_to_bank[b].id := loop[b].id;
    loop_to_bank[b].value.written := loop[b].value.written;
    loop_to_bank[b].value.version := loop[b].id;
    loop[b].state := LOOP_IDLE;
    undefine loop[b].chip;
    undefine loop[b].id;
    undefine loop[b].value;
  end;
end;

-- read-out
rule "read-out takes start"
  !empty(scheduler_to_readout)
==>
begin
  if scheduler_to_readout.kind != START | !isundefined(readout.id) then
    error "read-out: unexpected message from the scheduler";
  end;
  readout.id := scheduler_to_readout.id;
  readout.next := scheduler_to_readout.chip;
  readout.final := scheduler_to_readout.chip + LENGTH - 1;
  readout.failed := scheduler_to_readout.failed;
  readout.reading := false;
  readout.undelivered := LENGTH;
  undefine scheduler_to_readout;
end;

rule "read-out requests a beat"
  !isundefined(readout.id) & !readout.reading & readout.next <= readout.final
  & empty(readout_to_bank[bank_of(readout.next)])
==>
begin
  send_read(readout_to_bank[bank_of(readout.next)], readout.next, readout.id, false, readout.failed);
  readout.reading := true;
end;

ruleset b: bank_t do
  rule "read-out takes beat data"
    !empty(bank_to_readout[b]) & empty(readout_to_output) & empty(readout_to_scheduler)
  ==>
  begin
    if bank_to_readout[b].kind != READ_DATA | isundefined(readout.id) then
      error "read-out: unexpected message from a bank";
    end;
    if !readout.reading | bank_to_readout[b].chip != readout.next then
      error "read-out: data for a beat not asked for";
    end;
    readout_to_output.kind := BEAT;
    readout_to_output.chip := readout.next;
    readout_to_scheduler.kind := PROGRESS;
    readout_to_scheduler.chip := readout.next;
    readout.next := readout.next + 1;
    readout.reading := false;
    undefine bank_to_readout[b];
  end;
end;

rule "output takes a beat"
  !empty(readout_to_output) & (readout.undelivered = 1 -> empty(readout_to_scheduler))
==>
begin
  undefine readout_to_output;
  readout.undelivered := readout.undelivered - 1;
  if readout.undelivered = 0 then
    completed := completed + 1;
    undefine readout;
    readout_to_scheduler.kind := FINISH;
  end;
end;

-- banks
ruleset b: bank_t do
  rule "port 1 serves a pass read"
    !empty(pass_to_bank[b]) & empty(bank_to_loop[b])
  ==>
  var
    m: message_t;
  begin
    m := pass_to_bank[b];
    undefine pass_to_bank[b];
    if m.kind != READ_REQUEST then
      error "bank: unexpected message on the pass read port";
    end;
    assert memory[m.chip] = reference[m.chip] & memory[m.chip].written "pass read sees a stale value";
    if m.subtract then
      assert reference[m.chip].version < m.id "burst applied out of queue order";
      reference[m.chip].version := m.id;
    end;
    bank_to_loop[b] := m;
    bank_to_loop[b].kind := READ_DATA;
    bank_to_loop[b].value := memory[m.chip];
  end;

  rule "port 1 serves a read-out beat"
    !empty(readout_to_bank[b]) & empty(pass_to_bank[b]) & empty(bank_to_readout[b])
  ==>
  var
    m: message_t;
  begin
    m := readout_to_bank[b];
    undefine readout_to_bank[b];
    if m.kind != READ_REQUEST then
      error "bank: unexpected message on the read-out port";
    end;
    if !m.failed then
      assert memory[m.chip] = reference[m.chip] & memory[m.chip].written "read-out sees a stale value";
      assert reference[m.chip].version < m.id "read-out sees a later burst";
    end;
    bank_to_readout[b] := m;
    bank_to_readout[b].kind := READ_DATA;
  end;

  rule "port 0 takes a loop message"
    !empty(loop_to_bank[b])
    & (loop_to_bank[b].kind = WRITE_REQUEST -> (owner[b] = FREE & empty(bank_to_loop_grant[b])))
    & (loop_to_bank[b].kind = WRITE_DATA -> empty(bank_to_scheduler[b]))
  ==>
  var
    m: message_t;
  begin
    m := loop_to_bank[b];
    undefine loop_to_bank[b];
    switch m.kind
    case WRITE_REQUEST:
      owner[b] := LOOP;
      bank_to_loop_grant[b].kind := WRITE_GRANT;
      bank_to_loop_grant[b].chip := m.chip;
    case WRITE_DATA:
      if owner[b] != LOOP then
        error "bank: write-back without the port";
      end;
      memory[m.chip] := m.value;
      owner[b] := FREE;
      bank_to_scheduler[b].kind := WRITE_DONE;
      bank_to_scheduler[b].chip := m.chip;
      bank_to_scheduler[b].id := m.id;
    else
      error "bank: unexpected message from a loop";
    end;
  end;

  -- a write-back waiting at the port goes first
  rule "port 0 takes an intake message"
    !empty(intake_to_bank[b])
    & (intake_to_bank[b].kind = WRITE_REQUEST ->
        (owner[b] = FREE & empty(bank_to_intake[b])
         & !(!empty(loop_to_bank[b]) & loop_to_bank[b].kind = WRITE_REQUEST)))
    & (intake_to_bank[b].kind = WRITE_DATA -> empty(bank_to_intake[b]))
  ==>
  var
    m: message_t;
  begin
    m := intake_to_bank[b];
    undefine intake_to_bank[b];
    switch m.kind
    case WRITE_REQUEST:
      owner[b] := INTAKE;
      bank_to_intake[b].kind := WRITE_GRANT;
      bank_to_intake[b].chip := m.chip;
    case WRITE_DATA:
      if owner[b] != INTAKE then
        error "bank: intake write without the port";
      end;
      memory[m.chip] := m.value;
      reference[m.chip] := m.value;
      owner[b] := FREE;
      bank_to_intake[b].kind := WRITE_DONE;
      bank_to_intake[b].chip := m.chip;
    else
      error "bank: unexpected message from intake";
    end;
  end;
end;

cover "estimation held by a write-back"
  phase = ESTIMATE & pass_next < pass_start + LENGTH & lock[pass_next];

cover "subtraction held by read-out"
  phase = SUBTRACT & pass_next < pass_start + LENGTH & held_by_readout(pass_next);

cover "intake waits for a write-back"
  exists b: bank_t do !empty(intake_to_bank[b]) & owner[b] = LOOP end;

cover "write-back waits for intake"
  exists b: bank_t do !empty(loop_to_bank[b]) & loop_to_bank[b].kind = WRITE_REQUEST & owner[b] = INTAKE end;

cover "read-out waits for a pass read"
  exists b: bank_t do !empty(readout_to_bank[b]) & !empty(pass_to_bank[b]) end;

cover "write-backs of two bursts in flight"
  exists r: 1..RECORDS do exists q: 1..RECORDS do r < q & writes_left[r] > 0 & writes_left[q] > 0 end end;

cover "write count seen late"
  count_seen < written & !isundefined(head.id);

cover "read-out flagged"
  !isundefined(readout.id) & readout.failed;

invariant "banks hold the reference when no write-back is in flight"
  quiet() -> forall c: chip_t do memory[c] = reference[c] end;

invariant "write count never passes the banks"
  count_seen <= written;

liveness "every record completes"
  completed = RECORDS;
