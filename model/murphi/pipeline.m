const
  BANKS: 4;
  WORDS: 2;
  WINDOW: BANKS * WORDS;
  LENGTH: 4;
  DEPTH: 6;
  LIMIT: 7;
  HAZARD: 8;
  FIT: 2;
  SPACING: 10;
  SKID: 1;
  MARGIN: 3;
  RECHECK: 2;
  RECORDS: 3;
  EXTRA: 6;
  LAST: WINDOW + EXTRA;
  OUTPUT: 1;

type
  chip_t: 0..LAST + WINDOW;
  slot_t: 0..WINDOW - 1;
  bank_t: 0..BANKS - 1;
  stage_t: 1..DEPTH - 1;
  record_t: 0..RECORDS;
  kind_t: enum { BURST, READOUT };
  phase_t: enum { IDLE, ESTIMATE, FIT_WAIT, SUBTRACT };

  value_t: record
    stamp: chip_t;
    version: record_t;
  end;

  head_t: record
    id: record_t;
    kind: kind_t;
    start: chip_t;
  end;

  entry_t: record
    id: record_t;
    first: chip_t;
    value: array [0..1] of value_t;
    suppress: array [0..1] of boolean;
    age: 0..DEPTH;
    last: boolean;
  end;

  pair_t: record
    first: chip_t;
  end;

  readout_t: record
    id: record_t;
    next: chip_t;
    final: chip_t;
    failed: boolean;
  end;

var
  bank: array [slot_t] of value_t;
  reference: array [slot_t] of value_t;
  written: chip_t;
  received: chip_t;
  gap: 1..SPACING;
  waited: boolean;

  head: head_t;
  presented: record_t;
  completed: record_t;

  phase: phase_t;
  pass_id: record_t;
  pass_start: chip_t;
  pass_next: chip_t;
  fit_left: 0..FIT;
  last_burst: record_t;
  draining: boolean;

  pipe: array [stage_t] of entry_t;
  hazard: array [1..HAZARD] of pair_t;

  readout: readout_t;
  pending: 0..OUTPUT;

function slot(c: chip_t): slot_t;
begin
  return c % WINDOW;
end;

function bank_of(c: chip_t): bank_t;
begin
  return c % BANKS;
end;

-- the table compares window slots, as the hardware compares 12-bit indices
function in_window(c: chip_t): boolean;
begin
  for k: 1..HAZARD do
    if !isundefined(hazard[k].first) then
      if slot(hazard[k].first) = slot(c) | slot(hazard[k].first + 1) = slot(c) then
        return true;
      end;
    end;
  end;
  return false;
end;

function ahead_of_readout(c: chip_t): boolean;
begin
  if isundefined(readout.id) then
    return false;
  end;
  return readout.next <= c & c <= readout.final;
end;

function expired(c: chip_t): boolean;
begin
  return c + WINDOW < written + RECHECK;
end;

function quiet(): boolean;
begin
  for k: stage_t do
    if !isundefined(pipe[k].id) then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  for s: slot_t do
    bank[s].stamp := s;
    bank[s].version := 0;
  end;
  reference := bank;
  written := WINDOW;
  received := WINDOW;
  gap := SPACING;
  waited := false;
  undefine head;
  presented := 0;
  completed := 0;
  phase := IDLE;
  undefine pass_id;
  undefine pass_start;
  undefine pass_next;
  undefine fit_left;
  last_burst := 0;
  draining := false;
  undefine pipe;
  undefine hazard;
  undefine readout;
  pending := 0;
end;

-- queue head
ruleset kind: kind_t; offset: 0..WINDOW - 1 do
  rule "present record"
    isundefined(head.id) & presented < RECORDS
  ==>
  begin
    presented := presented + 1;
    head.id := presented;
    head.kind := kind;
    head.start := written + offset - WINDOW;
  end;
end;

ruleset arrive: boolean; ready: boolean do
  rule "cycle"
    !(isundefined(head.id) & presented < RECORDS)
    & (arrive -> (received < LAST & gap = SPACING))
    & (ready -> pending > 0)
  ==>
  var
    port0: array [bank_t] of boolean;
    port1: array [bank_t] of boolean;
    writers: array [bank_t] of 0..3;
    readers: array [bank_t] of 0..4;
    target: array [slot_t] of boolean;
    update: array [slot_t] of value_t;
    entry: entry_t;
    issued: entry_t;
    inserted: pair_t;
    c: chip_t;
    b: bank_t;
    v: value_t;
    held: boolean;
    flagged: boolean;
    ok: boolean;
  begin
    for k: bank_t do
      port0[k] := false;
      port1[k] := false;
      writers[k] := 0;
      readers[k] := 0;
    end;
    for s: slot_t do
      target[s] := false;
    end;
    undefine update;
    undefine issued;
    undefine inserted;

    -- port 0, write-back first
    entry := pipe[DEPTH - 1];
    if !isundefined(entry.id) then
      assert entry.age <= LIMIT "loop from read to write-back over the limit";
      for j: 0..1 do
        c := entry.first + j;
        if !entry.suppress[j] then
          b := bank_of(c);
          port0[b] := true;
          writers[b] := writers[b] + 1;
          assert bank[slot(c)].stamp = entry.value[j].stamp "write-back over a newer intake word";
          target[slot(c)] := true;
          update[slot(c)].stamp := entry.value[j].stamp;
          update[slot(c)].version := entry.id;
        else
          cover "subtraction write suppressed" true;
        end;
      end;
    end;

    -- intake into the skid, then to its bank
    if arrive then
      received := received + 1;
    end;
    if written < received then
      b := bank_of(written);
      if !port0[b] then
        port0[b] := true;
        writers[b] := writers[b] + 1;
        target[slot(written)] := true;
        update[slot(written)].stamp := written;
        update[slot(written)].version := 0;
        waited := false;
      else
        cover "intake waits for write-back" true;
        assert !waited "intake word waits more than one cycle";
        waited := true;
      end;
    end;

    -- port 1, pass reads
    if phase = ESTIMATE | phase = SUBTRACT then
      held := in_window(pass_next) | in_window(pass_next + 1);
      if held & phase = ESTIMATE then
        cover "estimation held by hazard window" true;
      end;
      if phase = SUBTRACT & (ahead_of_readout(pass_next) | ahead_of_readout(pass_next + 1)) then
        cover "subtraction held by read-out" true;
        held := true;
      end;
      if !held then
        if phase = SUBTRACT then
          issued.id := pass_id;
          issued.first := pass_next;
          issued.age := 1;
          issued.last := pass_next + 2 = pass_start + LENGTH;
        end;
        for j: 0..1 do
          c := pass_next + j;
          b := bank_of(c);
          port1[b] := true;
          readers[b] := readers[b] + 1;
          v := bank[slot(c)];
          ok := !target[slot(c)] & v = reference[slot(c)] & v.stamp = c;
          if phase = ESTIMATE then
            assert ok "estimation read sees a stale value";
          else
            issued.value[j] := v;
            issued.suppress[j] := expired(c);
            if !issued.suppress[j] then
              assert ok "subtraction read sees a stale value";
              reference[slot(c)].version := pass_id;
            end;
          end;
        end;
        if phase = SUBTRACT then
          inserted.first := pass_next;
        end;
        pass_next := pass_next + 2;
      end;
    end;

    -- output port, then read-out in banks that no pass uses
    if ready then
      pending := pending - 1;
    end;
    if !isundefined(readout.id) then
      if readout.next <= readout.final & pending < OUTPUT then
        if !port1[bank_of(readout.next)] & !port1[bank_of(readout.next + 1)] then
          for j: 0..1 do
            c := readout.next + j;
            port1[bank_of(c)] := true;
            readers[bank_of(c)] := readers[bank_of(c)] + 1;
            v := bank[slot(c)];
            flagged := readout.failed | c >= written | expired(c);
            if flagged then
              cover "read-out beat flagged" true;
            else
              assert !target[slot(c)] & v = reference[slot(c)] & v.stamp = c "read-out sees a stale value";
              assert v.version < readout.id "read-out sees a later burst";
            end;
          end;
          readout.next := readout.next + 2;
          pending := pending + 1;
        else
          cover "read-out waits for a pass" true;
        end;
      end;
    end;

    for k: bank_t do
      assert writers[k] <= 1 "two writers on port 0";
      assert readers[k] <= 1 "two readers on port 1";
    end;

    -- bank writes take effect at the end of the cycle
    for s: slot_t do
      if target[s] then
        bank[s] := update[s];
        if update[s].version = 0 then
          reference[s] := update[s];
          written := written + 1;
        end;
      end;
    end;
    assert received - written <= SKID "intake skid overflow";

    if !isundefined(readout.id) then
      if readout.next > readout.final & pending = 0 then
        undefine readout;
        completed := completed + 1;
      end;
    end;

    -- pipeline and hazard window advance
    if !isundefined(entry.id) then
      if entry.last then
        completed := completed + 1;
        if entry.id = last_burst then
          draining := false;
        end;
      end;
    end;
    for k := DEPTH - 1 to 2 by -1 do
      pipe[k] := pipe[k - 1];
      if !isundefined(pipe[k].id) then
        pipe[k].age := pipe[k].age + 1;
      end;
    end;
    pipe[1] := issued;
    for k := HAZARD to 2 by -1 do
      hazard[k] := hazard[k - 1];
    end;
    hazard[1] := inserted;

    if received = LAST then
      undefine gap;
    elsif arrive then
      gap := 1;
    elsif gap < SPACING then
      gap := gap + 1;
    end;

    -- pass sequencing
    if phase = ESTIMATE & pass_next = pass_start + LENGTH then
      phase := FIT_WAIT;
      fit_left := FIT;
      undefine pass_next;
    elsif phase = FIT_WAIT then
      fit_left := fit_left - 1;
      if fit_left = 0 then
        undefine fit_left;
        phase := SUBTRACT;
        pass_next := pass_start;
      end;
    elsif phase = SUBTRACT & pass_next = pass_start + LENGTH then
      phase := IDLE;
      undefine pass_id;
      undefine pass_start;
      undefine pass_next;
    end;

    -- dequeue
    if !isundefined(head.id) then
      ok := head.start + WINDOW >= written + MARGIN & head.start + LENGTH <= written;
      if head.kind = BURST & phase = IDLE then
        if ok then
          phase := ESTIMATE;
          pass_id := head.id;
          pass_start := head.start;
          pass_next := head.start;
          last_burst := head.id;
          draining := true;
        else
          cover "burst dropped" true;
          completed := completed + 1;
        end;
        undefine head;
      elsif head.kind = READOUT & !draining & isundefined(readout.id) then
        readout.id := head.id;
        readout.next := head.start;
        readout.final := head.start + LENGTH - 1;
        readout.failed := !ok;
        undefine head;
      end;
    end;
  end;
end;

invariant "banks hold the reference when no write-back is in flight"
  quiet() -> forall s: slot_t do bank[s] = reference[s] end;

liveness "every record completes"
  completed = RECORDS;
