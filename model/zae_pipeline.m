-- Seaward-ZAE zone pipeline, one rule per core clock

const
  ZONES: 2;
  ENTRIES: 3;
  LANES: 2;
  UNIT_SECTORS: 2;
  ZONE_UNITS: 3;
  CAPACITY: 6;
  MAX_LENGTH: 2;
  QUEUE: 3;

  COMMAND_BUDGET: 3;
  FAIL_BUDGET: 1;

  -- rollback rule: cancel every unretired unit of the zone, passed ones included
  CANCEL_PASSED: true;
  -- an assignment to a zone that rolls back is squashed and replayed
  SQUASH_REPLAY: true;
  -- the commit stage forwards its new allocation pointer to the read stage
  ALLOCATION_BYPASS: true;

type
  Zone: 0..ZONES - 1;
  Entry: 0..ENTRIES - 1;
  Lane: 0..LANES - 1;
  Offset: 0..CAPACITY;
  Unit: 0..ZONE_UNITS - 1;
  Column: 0..UNIT_SECTORS - 1;
  Length: 1..MAX_LENGTH;
  UnitCount: 0..ZONE_UNITS;

  -- ghost: which command wrote an offset (0 none, COMMAND_BUDGET + 1 pad)
  Writer: 0..COMMAND_BUDGET + 1;

  ZoneState: enum { ZS_EMPTY, ZS_OPEN, ZS_FULL };
  Slot: record
    state: ZoneState;
    write_pointer: Offset;
    allocation: Offset;
    head_valid: boolean;
    head: Entry;
    tail: Entry;
  end;

  EntryState: enum { E_FREE, E_RESERVED, E_LOADING, E_PROGRAMMING, E_PASSED, E_FAILED, E_ABORTING };
  EntryRecord: record
    state: EntryState;
    zone: Zone;
    unit: Unit;
    next_valid: boolean;
    next: Entry;
    data: array[Column] of Writer;
    reported: boolean;
  end;

  CommandKind: enum { CMD_APPEND, CMD_FLUSH };
  Command: record
    kind: CommandKind;
    zone: Zone;
    length: Length;
    writer: Writer;
  end;

  -- the assignment between its read and its commit
  Assignment: record
    command: Command;
    accept: boolean;
    lba: Offset;
    allocation: Offset;
    full: boolean;
    units: UnitCount;
    first_unit: Unit;
    entry: array[0..ZONE_UNITS - 1] of Entry;
  end;

  StatusCode: enum { ST_PASS, ST_FAIL, ST_ABORT_DONE };
  Status: record
    entry: Entry;
    code: StatusCode;
  end;

var
  slot: array[Zone] of Slot;
  entry: array[Entry] of EntryRecord;
  written: array[Zone] of array[0..CAPACITY - 1] of Writer;

  queue: array[0..QUEUE - 1] of Command;
  queue_count: 0..QUEUE;
  read_valid: boolean;
  read_stage: Command;
  commit_valid: boolean;
  commit_stage: Assignment;

  status_input: array[Lane] of Status;
  status_input_valid: array[Lane] of boolean;
  transport_one: array[Lane] of Status;
  transport_one_valid: array[Lane] of boolean;
  transport_two: array[Lane] of Status;
  transport_two_valid: array[Lane] of boolean;

  command_input_used: boolean;
  commands_sent: 0..COMMAND_BUDGET;
  fail_budget: 0..FAIL_BUDGET;


function entry_lane(e: Entry): Lane;
begin
  return e % LANES;
end;

function free_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if entry[e].state = E_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_transport(e: Entry): boolean;
begin
  return exists l: Lane do
    (status_input_valid[l] & status_input[l].entry = e) |
    (transport_one_valid[l] & transport_one[l].entry = e) |
    (transport_two_valid[l] & transport_two[l].entry = e)
  end;
end;

procedure free_entry(e: Entry);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

-- Read stage: slot lookup, checks, offset, entries for the units it starts.
procedure read_assignment(var result: Assignment; var stall: boolean);
var z: Zone;
var allocation: Offset;
var state: ZoneState;
var next_unit: Offset;
var count: UnitCount;
var picked: 0..ZONE_UNITS;
begin
  undefine result;
  stall := false;
  result.command := read_stage;
  z := read_stage.zone;

  allocation := slot[z].allocation;
  state := slot[z].state;
  if ALLOCATION_BYPASS & commit_valid & commit_stage.command.zone = z & commit_stage.accept then
    allocation := commit_stage.allocation;
    if commit_stage.full then
      state := ZS_FULL;
    end;
  end;

  if read_stage.kind = CMD_FLUSH then
    result.accept := true;
    result.lba := allocation;
    result.units := 0;
    if allocation % UNIT_SECTORS != 0 then
      result.allocation := allocation + UNIT_SECTORS - allocation % UNIT_SECTORS;
    else
      result.allocation := allocation;
    end;
    result.full := result.allocation = CAPACITY;
    return;
  end;

  if state = ZS_FULL | allocation + read_stage.length > CAPACITY then
    result.accept := false;
    result.units := 0;
    return;
  end;

  result.accept := true;
  result.lba := allocation;
  result.allocation := allocation + read_stage.length;
  result.full := result.allocation = CAPACITY;

  next_unit := ((allocation + UNIT_SECTORS - 1) / UNIT_SECTORS) * UNIT_SECTORS;
  count := 0;
  while next_unit + count * UNIT_SECTORS < allocation + read_stage.length do
    count := count + 1;
  end;
  result.units := count;
  if count > 0 then
    result.first_unit := next_unit / UNIT_SECTORS;
  end;

  -- lowest free entries first; the command waits when there are too few
  if free_entries() < count then
    stall := true;
    return;
  end;
  picked := 0;
  for e: Entry do
    if entry[e].state = E_FREE & picked < count then
      result.entry[picked] := e;
      picked := picked + 1;
    end;
  end;
end;

procedure link_entry(z: Zone; e: Entry);
begin
  if slot[z].head_valid then
    entry[slot[z].tail].next_valid := true;
    entry[slot[z].tail].next := e;
  else
    slot[z].head_valid := true;
    slot[z].head := e;
  end;
  slot[z].tail := e;
end;

procedure commit_assignment();
var z: Zone;
var e: Entry;
begin
  z := commit_stage.command.zone;
  if !commit_stage.accept then
    return;
  end;

  for offset: 0..CAPACITY - 1 do
    if offset >= commit_stage.lba & offset < commit_stage.allocation then
      assert written[z][offset] = 0 "offset assigned twice";
      if commit_stage.command.kind = CMD_FLUSH then
        written[z][offset] := COMMAND_BUDGET + 1;
      else
        written[z][offset] := commit_stage.command.writer;
      end;
    end;
  end;
  slot[z].allocation := commit_stage.allocation;
  if commit_stage.full then
    slot[z].state := ZS_FULL;
  elsif commit_stage.allocation > 0 then
    slot[z].state := ZS_OPEN;
  end;

  for i: 0..ZONE_UNITS - 1 do
    if i < commit_stage.units then
      e := commit_stage.entry[i];
      assert entry[e].state = E_RESERVED "entry taken twice";
      entry[e].state := E_LOADING;
      entry[e].zone := z;
      entry[e].unit := commit_stage.first_unit + i;
      entry[e].next_valid := false;
      entry[e].reported := false;
      link_entry(z, e);
    end;
  end;
end;

procedure release_reserved();
begin
  for i: 0..ZONE_UNITS - 1 do
    if i < commit_stage.units then
      free_entry(commit_stage.entry[i]);
    end;
  end;
end;

-- Rollback: cancel unretired units, return the allocation pointer to the write pointer.
procedure rollback(z: Zone; failed: Entry);
var order: array[0..ENTRIES - 1] of Entry;
var count: 0..ENTRIES;
var keep: 0..ENTRIES;
var e: Entry;
var more: boolean;
begin
  undefine order;
  count := 0;
  more := slot[z].head_valid;
  if more then
    e := slot[z].head;
  end;
  while more do
    order[count] := e;
    count := count + 1;
    more := entry[e].next_valid;
    if more then
      e := entry[e].next;
    end;
  end;

  keep := 0;
  if !CANCEL_PASSED then
    while keep < count & order[keep] != failed do
      keep := keep + 1;
    end;
  end;

  for i: 0..ENTRIES - 1 do
    if i >= keep & i < count then
      e := order[i];
      if entry[e].state = E_LOADING | entry[e].state = E_PROGRAMMING then
        entry[e].state := E_ABORTING;
        undefine entry[e].next_valid;
        undefine entry[e].next;
      else
        free_entry(e);
      end;
    end;
  end;
  if keep = 0 then
    slot[z].head_valid := false;
    undefine slot[z].head;
    undefine slot[z].tail;
  else
    entry[order[keep - 1]].next_valid := false;
    undefine entry[order[keep - 1]].next;
    slot[z].tail := order[keep - 1];
  end;

  slot[z].allocation := slot[z].write_pointer;
  if slot[z].state = ZS_FULL then
    slot[z].state := ZS_OPEN;
  end;
  for offset: 0..CAPACITY - 1 do
    if offset >= slot[z].write_pointer then
      written[z][offset] := 0;
    end;
  end;
end;


startstate
begin
  for z: Zone do
    slot[z].state := ZS_EMPTY;
    slot[z].write_pointer := 0;
    slot[z].allocation := 0;
    slot[z].head_valid := false;
    undefine slot[z].head;
    undefine slot[z].tail;
    for offset: 0..CAPACITY - 1 do
      written[z][offset] := 0;
    end;
  end;
  for e: Entry do
    free_entry(e);
  end;
  undefine queue;
  queue_count := 0;
  read_valid := false;
  undefine read_stage;
  commit_valid := false;
  undefine commit_stage;
  for l: Lane do
    undefine status_input[l];
    status_input_valid[l] := false;
    undefine transport_one[l];
    transport_one_valid[l] := false;
    undefine transport_two[l];
    transport_two_valid[l] := false;
  end;
  command_input_used := false;
  commands_sent := 0;
  fail_budget := FAIL_BUDGET;
end;


-- inputs for the next clock

ruleset z: Zone; length: Length do
  rule "command append"
    !command_input_used & queue_count < QUEUE - 1 & commands_sent < COMMAND_BUDGET
  ==>
  begin
    commands_sent := commands_sent + 1;
    queue[queue_count].kind := CMD_APPEND;
    queue[queue_count].zone := z;
    queue[queue_count].length := length;
    queue[queue_count].writer := commands_sent;
    queue_count := queue_count + 1;
    command_input_used := true;
  end;
end;

-- A flush, or the idle timer, pads the zone's partial unit.
ruleset z: Zone do
  rule "command pad"
    !command_input_used & queue_count < QUEUE - 1 & slot[z].allocation % UNIT_SECTORS != 0
  ==>
  begin
    queue[queue_count].kind := CMD_FLUSH;
    queue[queue_count].zone := z;
    undefine queue[queue_count].length;
    undefine queue[queue_count].writer;
    queue_count := queue_count + 1;
    command_input_used := true;
  end;
end;

-- The lane starts the program once every column of the unit is assigned.
ruleset e: Entry do
  rule "unit starts program"
    entry[e].state = E_LOADING &
    slot[entry[e].zone].allocation >= (entry[e].unit + 1) * UNIT_SECTORS
  ==>
  begin
    entry[e].state := E_PROGRAMMING;
    for c: Column do
      entry[e].data[c] := written[entry[e].zone][entry[e].unit * UNIT_SECTORS + c];
      assert entry[e].data[c] != 0 "program of an unassigned sector";
    end;
  end;
end;

ruleset e: Entry; pass: boolean do
  rule "lane reports program status"
    entry[e].state = E_PROGRAMMING & !entry[e].reported & !status_input_valid[entry_lane(e)] &
    (pass | fail_budget > 0)
  ==>
  begin
    if !pass then
      fail_budget := fail_budget - 1;
    end;
    entry[e].reported := true;
    status_input_valid[entry_lane(e)] := true;
    status_input[entry_lane(e)].entry := e;
    if pass then
      status_input[entry_lane(e)].code := ST_PASS;
    else
      status_input[entry_lane(e)].code := ST_FAIL;
    end;
  end;
end;

-- The lane answers an abort after any status it already sent for the entry.
ruleset e: Entry do
  rule "lane answers abort"
    entry[e].state = E_ABORTING & !in_transport(e) & !status_input_valid[entry_lane(e)]
  ==>
  begin
    status_input_valid[entry_lane(e)] := true;
    status_input[entry_lane(e)].entry := e;
    status_input[entry_lane(e)].code := ST_ABORT_DONE;
    entry[e].reported := true;
  end;
end;


-- core clock

rule "clock"
  true
==>
var rolled: array[Zone] of boolean;
var failed: array[Zone] of Entry;
var retire: array[Zone] of boolean;
var next_assignment: Assignment;
var stall: boolean;
var squash_commit: boolean;
var squash_read: boolean;
var e: Entry;
begin
  -- read stage works on the registers as they stand before this edge
  stall := false;
  undefine next_assignment;
  if read_valid then
    read_assignment(next_assignment, stall);
  end;

  -- retire stage, on the table as marked in earlier cycles
  for z: Zone do
    rolled[z] := false;
    retire[z] := false;
    undefine failed[z];
    for f: Entry do
      if entry[f].state = E_FAILED & entry[f].zone = z & !rolled[z] then
        rolled[z] := true;
        failed[z] := f;
      end;
    end;
    if !rolled[z] & slot[z].head_valid then
      retire[z] := entry[slot[z].head].state = E_PASSED;
    end;
  end;

  -- mark stage
  for l: Lane do
    if transport_two_valid[l] then
      e := transport_two[l].entry;
      switch transport_two[l].code
      case ST_PASS:
        if entry[e].state = E_PROGRAMMING then
          entry[e].state := E_PASSED;
        elsif entry[e].state != E_ABORTING then
          error "unexpected pass";
        end;
      case ST_FAIL:
        if entry[e].state = E_PROGRAMMING then
          entry[e].state := E_FAILED;
        elsif entry[e].state != E_ABORTING then
          error "unexpected fail";
        end;
      case ST_ABORT_DONE:
        if entry[e].state != E_ABORTING then
          error "unexpected abort done";
        end;
        free_entry(e);
      end;
    end;
  end;

  -- retire and rollback; a rollback overrides a mark made in the same cycle
  for z: Zone do
    if rolled[z] then
      rollback(z, failed[z]);
    elsif retire[z] then
      e := slot[z].head;
      assert entry[e].unit * UNIT_SECTORS = slot[z].write_pointer "head is not the unit at the write pointer";
      for c: Column do
        assert entry[e].data[c] != 0 & entry[e].data[c] = written[z][entry[e].unit * UNIT_SECTORS + c]
          "write pointer passes a unit that does not hold the assigned data";
      end;
      slot[z].write_pointer := slot[z].write_pointer + UNIT_SECTORS;
      slot[z].head_valid := entry[e].next_valid;
      if entry[e].next_valid then
        slot[z].head := entry[e].next;
      else
        undefine slot[z].head;
        undefine slot[z].tail;
      end;
      free_entry(e);
    end;
  end;

  -- assignment pipeline
  squash_commit := commit_valid & rolled[commit_stage.command.zone] & SQUASH_REPLAY;
  squash_read := read_valid & rolled[read_stage.zone] & SQUASH_REPLAY;

  if commit_valid then
    if squash_commit then
      release_reserved();
    else
      commit_assignment();
    end;
  end;

  if squash_commit then
    -- replay in order: the commit stage's command reads again, the read
    -- stage's command goes back to the head of the queue
    if read_valid then
      for i: 0..QUEUE - 1 do
        if i >= 1 then
          queue[QUEUE - i] := queue[QUEUE - i - 1];
        end;
      end;
      queue[0] := read_stage;
      assert queue_count < QUEUE "no room to replay";
      queue_count := queue_count + 1;
    end;
    read_valid := true;
    read_stage := commit_stage.command;
    commit_valid := false;
    undefine commit_stage;
  elsif read_valid & !squash_read then
    if stall then
      commit_valid := false;
      undefine commit_stage;
    else
      for i: 0..ZONE_UNITS - 1 do
        if i < next_assignment.units then
          entry[next_assignment.entry[i]].state := E_RESERVED;
        end;
      end;
      commit_valid := true;
      commit_stage := next_assignment;
      read_valid := false;
      undefine read_stage;
    end;
  else
    commit_valid := false;
    undefine commit_stage;
  end;

  if !read_valid & queue_count > 0 then
    read_valid := true;
    read_stage := queue[0];
    for i: 0..QUEUE - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE - 1];
    queue_count := queue_count - 1;
  end;

  -- transport registers
  for l: Lane do
    transport_two[l] := transport_one[l];
    transport_two_valid[l] := transport_one_valid[l];
    transport_one[l] := status_input[l];
    transport_one_valid[l] := status_input_valid[l];
    undefine status_input[l];
    status_input_valid[l] := false;
  end;
  command_input_used := false;
end;


-- The chain of each zone holds exactly the units from the write pointer to
-- the end of the allocation, in order.
function chain_ok(z: Zone): boolean;
var e: Entry;
var unit: 0..ZONE_UNITS;
var steps: 0..ENTRIES + 1;
var more: boolean;
var last: 0..ZONE_UNITS;
begin
  unit := slot[z].write_pointer / UNIT_SECTORS;
  last := (slot[z].allocation + UNIT_SECTORS - 1) / UNIT_SECTORS;
  more := slot[z].head_valid;
  if more then
    e := slot[z].head;
  end;
  steps := 0;
  while more do
    if steps = ENTRIES | unit = ZONE_UNITS then
      return false;
    end;
    if entry[e].zone != z | entry[e].unit != unit then
      return false;
    end;
    if !(entry[e].state = E_LOADING | entry[e].state = E_PROGRAMMING |
         entry[e].state = E_PASSED | entry[e].state = E_FAILED) then
      return false;
    end;
    unit := unit + 1;
    steps := steps + 1;
    more := entry[e].next_valid;
    if more then
      e := entry[e].next;
    else
      if slot[z].tail != e then
        return false;
      end;
    end;
  end;
  return unit = last;
end;

invariant "chain covers the allocated units"
  forall z: Zone do chain_ok(z) end;

invariant "pointers ordered"
  forall z: Zone do
    slot[z].write_pointer <= slot[z].allocation & slot[z].write_pointer % UNIT_SECTORS = 0
  end;

invariant "assigned offsets below the allocation pointer"
  forall z: Zone do forall offset: 0..CAPACITY - 1 do
    (written[z][offset] != 0) = (offset < slot[z].allocation)
  end end;

liveness "pipeline drains"
  !read_valid & !commit_valid & queue_count = 0 &
  (forall e: Entry do entry[e].state = E_FREE end) &
  (forall z: Zone do slot[z].allocation % UNIT_SECTORS = 0 end);
