-- Seaward-ZAE message protocol between front end, engine, one lane and its dies

const
  TAGS: 2;
  ZONES: 1;
  DIES: 2;
  ENTRIES: 3;
  BUFFERS: 2;
  UNIT_SECTORS: 2;
  ZONE_UNITS: 2;
  CAPACITY: 4;
  MAX_LENGTH: 2;

  APPEND_BUDGET: 3;
  -- one fault per run: a program failure, a CRC error or a lane reset
  FAULT_BUDGET: 1;

  UC_DEPTH: 1;
  OUT_DEPTH: 4;
  CHANNEL_DEPTH: 4;
  RETIRED_DEPTH: 2;

  -- a lane reset keeps at most the messages already in the two transport registers
  TRANSPORT: 2;

  IDLE_PAD: true;

type
  Tag: scalarset(TAGS);
  Zone: scalarset(ZONES);
  Die: scalarset(DIES);
  Entry: scalarset(ENTRIES);
  Buffer: scalarset(BUFFERS);

  Offset: 0..CAPACITY;
  Unit: 0..ZONE_UNITS - 1;
  Column: 0..UNIT_SECTORS - 1;
  Length: 1..MAX_LENGTH;
  Sector: 0..MAX_LENGTH - 1;
  Generation: 0..1;

  -- ghost identity of the data in a sector
  Owner: record
    pad: boolean;
    tag: Tag;
    generation: Generation;
    sector: Sector;
  end;

  ZoneState: enum { ZS_EMPTY, ZS_OPEN, ZS_FULL };
  ZoneRecord: record
    state: ZoneState;
    write_pointer: Offset;
    allocation: Offset;
  end;

  ColumnState: enum { C_OPEN, C_PAD, C_SENT };
  EntryState: enum { E_FREE, E_LOADING, E_PROGRAMMING, E_PASSED, E_CANCEL, E_ABORTING };
  EntryRecord: record
    state: EntryState;
    zone: Zone;
    unit: Unit;
    die: Die;
    column: array[Column] of ColumnState;
    program_sent: boolean;
    started: boolean;
  end;

  TagState: enum { T_FREE, T_ACTIVE, T_FAILED, T_FLUSH };
  TagRecord: record
    state: TagState;
    zone: Zone;
    lba: Offset;
    length: Length;
    target: Offset;
    received: array[Sector] of boolean;
  end;

  CompletionStatus: enum { STS_OK, STS_ZONE_STATE, STS_BOUNDARY, STS_WRITE_FAIL };
  TagCompletion: record
    tag: Tag;
    status: CompletionStatus;
    lba: Offset;
  end;
  RetiredRecord: record
    zone: Zone;
    unit: Unit;
    die: Die;
  end;

  UcOp: enum { UC_SECTOR, UC_PROGRAM, UC_ABORT };
  UcMessage: record
    op: UcOp;
    entry: Entry;
    die: Die;
    buffer: Buffer;
    column: Column;
    pad: boolean;
    zone: Zone;
    unit: Unit;
  end;

  LaneKind: enum { LM_STATUS, LM_RESET_ON, LM_RESET_OFF };
  StatusCode: enum { ST_PROG_STARTED, ST_PASS, ST_FAIL, ST_CRC_FAIL, ST_ABORT_DONE, ST_DIE_READY };
  LaneMessage: record
    kind: LaneKind;
    code: StatusCode;
    entry: Entry;
    die: Die;
  end;

  Queued: record
    buffer: Buffer;
    column: Column;
    pad: boolean;
  end;
  DiePhase: enum { P_NEED_RESET, P_RESETTING, P_READY };
  LaneDie: record
    phase: DiePhase;
    load_valid: boolean;
    load_entry: Entry;
    load_zone: Zone;
    load_unit: Unit;
    queue: array[0..BUFFERS - 1] of Queued;
    queue_count: 0..BUFFERS;
    program_pending: boolean;
    crc_bad: boolean;
    program_valid: boolean;
    program_entry: Entry;
    program_abort: boolean;
  end;

  Cell: record
    zone: Zone;
    unit: Unit;
    owner: Owner;
  end;
  Page: record
    valid: boolean;
    data: array[Column] of Owner;
  end;
  FlashDie: record
    resets: 0..FAULT_BUDGET + 1;
    busy: boolean;
    busy_zone: Zone;
    busy_unit: Unit;
    busy_data: array[Column] of Owner;
    register: array[Column] of Cell;
    flash: array[Zone] of array[Unit] of Page;
  end;
  ChannelCode: enum { CHS_PASS, CHS_FAIL, CHS_RESET_DONE };
  ChannelStatus: record
    die: Die;
    code: ChannelCode;
  end;

  HostState: enum { H_FREE, H_WAIT_ASSIGN, H_WRITING, H_WAIT_FLUSH };
  HostTag: record
    state: HostState;
    zone: Zone;
    lba: Offset;
    length: Length;
    generation: Generation;
    sent: array[Sector] of boolean;
  end;
  HostRecord: record
    valid: boolean;
    die: Die;
  end;

var
  -- front end
  host: array[Tag] of HostTag;
  host_record: array[Zone] of array[Unit] of HostRecord;
  append_budget: 0..APPEND_BUDGET;

  -- ingest ports
  command_valid: boolean;
  command_flush: boolean;
  command_tag: Tag;
  command_zone: Zone;
  command_length: Length;
  data_valid: boolean;
  data_tag: Tag;
  data_sector: Sector;
  data_owner: Owner;

  -- engine
  zone: array[Zone] of ZoneRecord;
  entry: array[Entry] of EntryRecord;
  tag: array[Tag] of TagRecord;
  buffer_held: array[Die] of array[Buffer] of boolean;
  bank: array[Die] of array[Buffer] of Owner;
  die_ready: array[Die] of boolean;
  lane_reset_seen: boolean;

  -- completion queues
  assigned_queue: array[0..TAGS - 1] of TagCompletion;
  assigned_count: 0..TAGS;
  final_queue: array[0..TAGS - 1] of TagCompletion;
  final_count: 0..TAGS;
  retired_queue: array[0..RETIRED_DEPTH - 1] of RetiredRecord;
  retired_count: 0..RETIRED_DEPTH;

  -- arm bus and lane returns
  uc_queue: array[0..UC_DEPTH - 1] of UcMessage;
  uc_count: 0..UC_DEPTH;
  out_queue: array[0..OUT_DEPTH - 1] of LaneMessage;
  out_count: 0..OUT_DEPTH;

  -- lane
  lane_in_reset: boolean;
  lane: array[Die] of LaneDie;

  -- channel controller and dies
  flash_die: array[Die] of FlashDie;
  channel_queue: array[0..CHANNEL_DEPTH - 1] of ChannelStatus;
  channel_count: 0..CHANNEL_DEPTH;

  fault_budget: 0..FAULT_BUDGET;


-- queues

procedure push_uc(message: UcMessage);
begin
  assert uc_count < UC_DEPTH "arm bus queue overflow";
  uc_queue[uc_count] := message;
  uc_count := uc_count + 1;
end;

procedure pop_uc();
begin
  for i: 0..UC_DEPTH - 1 do
    if i + 1 < UC_DEPTH then
      uc_queue[i] := uc_queue[i + 1];
    end;
  end;
  undefine uc_queue[UC_DEPTH - 1];
  uc_count := uc_count - 1;
end;

procedure push_out(message: LaneMessage);
begin
  assert out_count < OUT_DEPTH "lane status queue overflow";
  out_queue[out_count] := message;
  out_count := out_count + 1;
end;

procedure pop_out();
begin
  for i: 0..OUT_DEPTH - 2 do
    out_queue[i] := out_queue[i + 1];
  end;
  undefine out_queue[OUT_DEPTH - 1];
  out_count := out_count - 1;
end;

procedure send_status(code: StatusCode; e: Entry; d: Die);
var message: LaneMessage;
begin
  undefine message;
  message.kind := LM_STATUS;
  message.code := code;
  message.entry := e;
  message.die := d;
  push_out(message);
end;

procedure send_die_ready(d: Die);
var message: LaneMessage;
begin
  undefine message;
  message.kind := LM_STATUS;
  message.code := ST_DIE_READY;
  message.die := d;
  push_out(message);
end;

-- Credits take effect at the engine when the lane returns them. Their transport
-- latency only delays the data port, so it is left out.
procedure return_credit(d: Die; b: Buffer);
begin
  if !buffer_held[d][b] then
    error "credit for a free buffer";
  end;
  buffer_held[d][b] := false;
  undefine bank[d][b];
end;

procedure push_channel(d: Die; code: ChannelCode);
begin
  assert channel_count < CHANNEL_DEPTH "channel status queue overflow";
  channel_queue[channel_count].die := d;
  channel_queue[channel_count].code := code;
  channel_count := channel_count + 1;
end;

procedure pop_channel();
begin
  for i: 0..CHANNEL_DEPTH - 2 do
    channel_queue[i] := channel_queue[i + 1];
  end;
  undefine channel_queue[CHANNEL_DEPTH - 1];
  channel_count := channel_count - 1;
end;

procedure queue_assigned(t: Tag; status: CompletionStatus; lba: Offset);
begin
  assert assigned_count < TAGS "assignment completion overflow";
  assigned_queue[assigned_count].tag := t;
  assigned_queue[assigned_count].status := status;
  if status = STS_OK then
    assigned_queue[assigned_count].lba := lba;
  end;
  assigned_count := assigned_count + 1;
end;

procedure queue_final(t: Tag; status: CompletionStatus);
begin
  assert final_count < TAGS "final completion overflow";
  final_queue[final_count].tag := t;
  final_queue[final_count].status := status;
  final_count := final_count + 1;
  undefine tag[t];
  tag[t].state := T_FREE;
end;


-- engine functions

function die_loading(d: Die): boolean;
begin
  return exists e: Entry do
    entry[e].state != E_FREE & entry[e].die = d &
    (entry[e].state = E_LOADING |
     ((entry[e].state = E_CANCEL | entry[e].state = E_ABORTING) & !entry[e].started))
  end;
end;

function live(e: Entry): boolean;
begin
  return entry[e].state = E_LOADING | entry[e].state = E_PROGRAMMING | entry[e].state = E_PASSED;
end;

procedure free_entry(e: Entry);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

procedure open_entry(e: Entry; z: Zone; u: Unit; d: Die);
begin
  undefine entry[e];
  entry[e].state := E_LOADING;
  entry[e].zone := z;
  entry[e].unit := u;
  entry[e].die := d;
  for c: Column do
    entry[e].column[c] := C_OPEN;
  end;
  entry[e].program_sent := false;
  entry[e].started := false;
end;

-- Pad the zone's partial unit and move the allocation pointer to its end.
procedure pad_zone(z: Zone);
var first: Offset;
begin
  if zone[z].allocation % UNIT_SECTORS != 0 then
    first := zone[z].allocation % UNIT_SECTORS;
    for e: Entry do
      if entry[e].state = E_LOADING & entry[e].zone = z & entry[e].unit = zone[z].allocation / UNIT_SECTORS then
        for c: Column do
          if c >= first then
            assert entry[e].column[c] = C_OPEN "pad of a column that holds data";
            entry[e].column[c] := C_PAD;
          end;
        end;
      end;
    end;
    zone[z].allocation := zone[z].allocation + UNIT_SECTORS - first;
    if zone[z].allocation = CAPACITY then
      zone[z].state := ZS_FULL;
    end;
  end;
end;

-- Final completions that the write pointer now allows.
procedure complete_zone(z: Zone);
begin
  for t: Tag do
    if tag[t].state = T_ACTIVE & tag[t].zone = z then
      if tag[t].lba + tag[t].length <= zone[z].write_pointer then
        queue_final(t, STS_OK);
      end;
    elsif tag[t].state = T_FLUSH & tag[t].zone = z then
      if tag[t].target <= zone[z].write_pointer then
        queue_final(t, STS_OK);
      end;
    end;
  end;
end;

function all_received(t: Tag): boolean;
begin
  return forall s: Sector do s >= tag[t].length | tag[t].received[s] end;
end;

-- Zone rollback: cancel every unretired unit, fail every unfinished append and flush.
-- Units of a lane in reset are freed without an abort.
procedure rollback(z: Zone; lane_reset: boolean);
begin
  for e: Entry do
    if entry[e].state != E_FREE & entry[e].zone = z then
      switch entry[e].state
      case E_PASSED:
        free_entry(e);
      case E_LOADING, E_PROGRAMMING:
        if lane_reset then
          free_entry(e);
        else
          entry[e].state := E_CANCEL;
        end;
      else
      end;
    end;
  end;

  zone[z].allocation := zone[z].write_pointer;
  if zone[z].state = ZS_FULL then
    zone[z].state := ZS_OPEN;
  end;

  for t: Tag do
    if tag[t].state = T_ACTIVE & tag[t].zone = z then
      tag[t].state := T_FAILED;
      if all_received(t) then
        queue_final(t, STS_WRITE_FAIL);
      end;
    elsif tag[t].state = T_FLUSH & tag[t].zone = z then
      queue_final(t, STS_WRITE_FAIL);
    end;
  end;
end;

procedure lane_reset_seen_by_engine();
var hit: array[Zone] of boolean;
begin
  for z: Zone do
    hit[z] := false;
  end;
  for e: Entry do
    if entry[e].state = E_LOADING | entry[e].state = E_PROGRAMMING then
      hit[entry[e].zone] := true;
    end;
  end;
  for z: Zone do
    if hit[z] then
      rollback(z, true);
    end;
  end;
  for e: Entry do
    if entry[e].state = E_CANCEL | entry[e].state = E_ABORTING then
      free_entry(e);
    end;
  end;
  for d: Die do
    die_ready[d] := false;
    for b: Buffer do
      buffer_held[d][b] := false;
      undefine bank[d][b];
    end;
  end;
  lane_reset_seen := true;
end;


-- front end checks

function host_quiet(): boolean;
begin
  return (forall t: Tag do host[t].state = H_FREE end) &
         (forall e: Entry do entry[e].state = E_FREE end) &
         !command_valid & !data_valid &
         assigned_count = 0 & final_count = 0 & retired_count = 0 &
         uc_count = 0 & out_count = 0;
end;

procedure check_append_data(t: Tag);
var offset: Offset;
var u: Unit;
var c: Column;
var d: Die;
begin
  for s: Sector do
    if s < host[t].length then
      offset := host[t].lba + s;
      u := offset / UNIT_SECTORS;
      c := offset % UNIT_SECTORS;
      assert host_record[host[t].zone][u].valid "final before the record of its unit";
      d := host_record[host[t].zone][u].die;
      assert flash_die[d].flash[host[t].zone][u].valid "retired unit not programmed";
      assert !flash_die[d].flash[host[t].zone][u].data[c].pad &
             flash_die[d].flash[host[t].zone][u].data[c].tag = t &
             flash_die[d].flash[host[t].zone][u].data[c].generation = host[t].generation &
             flash_die[d].flash[host[t].zone][u].data[c].sector = s
             "completed append's sector is not on the die";
    end;
  end;
end;


startstate
begin
  undefine host;
  for t: Tag do
    host[t].state := H_FREE;
    host[t].generation := 0;
  end;
  for z: Zone do
    for u: Unit do
      undefine host_record[z][u];
      host_record[z][u].valid := false;
    end;
  end;
  append_budget := APPEND_BUDGET;

  command_valid := false;
  undefine command_flush;
  undefine command_tag;
  undefine command_zone;
  undefine command_length;
  data_valid := false;
  undefine data_tag;
  undefine data_sector;
  undefine data_owner;

  for z: Zone do
    zone[z].state := ZS_EMPTY;
    zone[z].write_pointer := 0;
    zone[z].allocation := 0;
  end;
  for e: Entry do
    free_entry(e);
  end;
  for t: Tag do
    undefine tag[t];
    tag[t].state := T_FREE;
  end;
  for d: Die do
    die_ready[d] := false;
    for b: Buffer do
      buffer_held[d][b] := false;
      undefine bank[d][b];
    end;
  end;
  lane_reset_seen := false;

  undefine assigned_queue;
  assigned_count := 0;
  undefine final_queue;
  final_count := 0;
  undefine retired_queue;
  retired_count := 0;
  undefine uc_queue;
  uc_count := 0;
  undefine out_queue;
  out_count := 0;

  lane_in_reset := false;
  for d: Die do
    undefine lane[d];
    lane[d].phase := P_NEED_RESET;
    lane[d].load_valid := false;
    lane[d].queue_count := 0;
    lane[d].program_valid := false;
  end;

  for d: Die do
    undefine flash_die[d];
    flash_die[d].resets := 0;
    flash_die[d].busy := false;
    for z: Zone do
      for u: Unit do
        flash_die[d].flash[z][u].valid := false;
      end;
    end;
  end;
  undefine channel_queue;
  channel_count := 0;

  fault_budget := FAULT_BUDGET;
end;


-- front end: commands and data

ruleset t: Tag; z: Zone; length: Length do
  rule "host append"
    host[t].state = H_FREE & !command_valid & append_budget > 0
  ==>
  begin
    command_valid := true;
    command_flush := false;
    command_tag := t;
    command_zone := z;
    command_length := length;
    host[t].state := H_WAIT_ASSIGN;
    host[t].zone := z;
    host[t].length := length;
    host[t].generation := 1 - host[t].generation;
    for s: Sector do
      host[t].sent[s] := false;
    end;
    append_budget := append_budget - 1;
  end;
end;

ruleset t: Tag; z: Zone do
  rule "host flush"
    host[t].state = H_FREE & !command_valid & append_budget > 0
  ==>
  begin
    command_valid := true;
    command_flush := true;
    command_tag := t;
    command_zone := z;
    undefine command_length;
    host[t].state := H_WAIT_FLUSH;
    host[t].zone := z;
    undefine host[t].length;
    undefine host[t].sent;
    append_budget := append_budget - 1;
  end;
end;

ruleset t: Tag; s: Sector do
  rule "host sends sector"
    host[t].state = H_WRITING & s < host[t].length & !host[t].sent[s] & !data_valid &
    (s = 0 | host[t].sent[0])
  ==>
  begin
    data_valid := true;
    data_tag := t;
    data_sector := s;
    data_owner.pad := false;
    data_owner.tag := t;
    data_owner.generation := host[t].generation;
    data_owner.sector := s;
    host[t].sent[s] := true;
  end;
end;

-- Completion port priority: retired records, then assignments, then finals.
rule "host takes completion"
  retired_count > 0 | assigned_count > 0 | final_count > 0
==>
var retired: RetiredRecord;
var completion: TagCompletion;
var t: Tag;
begin
  if retired_count > 0 then
    retired := retired_queue[0];
    for i: 0..RETIRED_DEPTH - 2 do
      retired_queue[i] := retired_queue[i + 1];
    end;
    undefine retired_queue[RETIRED_DEPTH - 1];
    retired_count := retired_count - 1;
    assert !host_record[retired.zone][retired.unit].valid "unit retired twice";
    assert flash_die[retired.die].flash[retired.zone][retired.unit].valid "record of a unit that is not programmed";
    host_record[retired.zone][retired.unit].valid := true;
    host_record[retired.zone][retired.unit].die := retired.die;

  elsif assigned_count > 0 then
    completion := assigned_queue[0];
    for i: 0..TAGS - 2 do
      assigned_queue[i] := assigned_queue[i + 1];
    end;
    undefine assigned_queue[TAGS - 1];
    assigned_count := assigned_count - 1;
    t := completion.tag;
    if host[t].state != H_WAIT_ASSIGN then
      error "assignment completion for a tag that has no append waiting";
    end;
    if completion.status = STS_OK then
      assert completion.lba + host[t].length <= CAPACITY "assigned past capacity";
      host[t].state := H_WRITING;
      host[t].lba := completion.lba;
    else
      host[t].state := H_FREE;
      undefine host[t].zone;
      undefine host[t].length;
      undefine host[t].sent;
    end;

  else
    completion := final_queue[0];
    for i: 0..TAGS - 2 do
      final_queue[i] := final_queue[i + 1];
    end;
    undefine final_queue[TAGS - 1];
    final_count := final_count - 1;
    t := completion.tag;
    if host[t].state = H_WRITING then
      if completion.status = STS_OK then
        check_append_data(t);
      else
        assert completion.status = STS_WRITE_FAIL "bad final status";
        assert forall s: Sector do s >= host[t].length | host[t].sent[s] end
          "failed append completed before all its sectors were sent";
        assert !(data_valid & data_tag = t) "failed append completed with a sector in flight";
      end;
    elsif host[t].state = H_WAIT_FLUSH then
      -- every unit below the write pointer is on record before a flush completes
      if completion.status = STS_OK then
        for u: Unit do
          if (u + 1) * UNIT_SECTORS <= zone[host[t].zone].write_pointer then
            assert host_record[host[t].zone][u].valid "flush completed before its records";
          end;
        end;
      end;
    else
      error "final completion for a tag with nothing in flight";
    end;
    host[t].state := H_FREE;
    undefine host[t].zone;
    undefine host[t].lba;
    undefine host[t].length;
    undefine host[t].sent;
  end;
end;


-- engine: assignment

rule "engine rejects append"
  command_valid & !command_flush &
  (zone[command_zone].state = ZS_FULL |
   zone[command_zone].allocation + command_length > CAPACITY)
==>
begin
  assert tag[command_tag].state = T_FREE "front end reused a busy tag";
  if zone[command_zone].state = ZS_FULL then
    queue_assigned(command_tag, STS_ZONE_STATE, 0);
  else
    queue_assigned(command_tag, STS_BOUNDARY, 0);
  end;
  command_valid := false;
  undefine command_flush;
  undefine command_tag;
  undefine command_zone;
  undefine command_length;
end;

function append_fits(): boolean;
begin
  return command_valid & !command_flush & zone[command_zone].state != ZS_FULL &
         zone[command_zone].allocation + command_length <= CAPACITY;
end;

function starts_unit(): boolean;
var next: Offset;
begin
  -- the first sector of the next unit falls inside the append
  next := ((zone[command_zone].allocation + UNIT_SECTORS - 1) / UNIT_SECTORS) * UNIT_SECTORS;
  return next < zone[command_zone].allocation + command_length;
end;

procedure assign_append();
var z: Zone;
var t: Tag;
begin
  z := command_zone;
  t := command_tag;
  assert tag[t].state = T_FREE "front end reused a busy tag";
  tag[t].state := T_ACTIVE;
  tag[t].zone := z;
  tag[t].lba := zone[z].allocation;
  tag[t].length := command_length;
  for s: Sector do
    tag[t].received[s] := false;
  end;
  queue_assigned(t, STS_OK, zone[z].allocation);
  zone[z].allocation := zone[z].allocation + command_length;
  if zone[z].allocation = CAPACITY then
    zone[z].state := ZS_FULL;
  else
    zone[z].state := ZS_OPEN;
  end;
  command_valid := false;
  undefine command_flush;
  undefine command_tag;
  undefine command_zone;
  undefine command_length;
end;

rule "engine assigns append in open unit"
  append_fits() & !starts_unit()
==>
begin
  assign_append();
end;

ruleset e: Entry; d: Die do
  rule "engine assigns append with new unit"
    append_fits() & starts_unit() &
    entry[e].state = E_FREE & die_ready[d] & !die_loading(d)
  ==>
  var next: Offset;
  begin
    next := ((zone[command_zone].allocation + UNIT_SECTORS - 1) / UNIT_SECTORS) * UNIT_SECTORS;
    open_entry(e, command_zone, next / UNIT_SECTORS, d);
    assign_append();
  end;
end;

rule "engine takes flush"
  command_valid & command_flush
==>
var t: Tag;
var z: Zone;
begin
  t := command_tag;
  z := command_zone;
  assert tag[t].state = T_FREE "front end reused a busy tag";
  pad_zone(z);
  tag[t].state := T_FLUSH;
  tag[t].zone := z;
  tag[t].target := zone[z].allocation;
  command_valid := false;
  undefine command_flush;
  undefine command_tag;
  undefine command_zone;
  complete_zone(z);
end;

ruleset z: Zone do
  rule "engine idle pad"
    IDLE_PAD & zone[z].state = ZS_OPEN & zone[z].allocation % UNIT_SECTORS != 0
  ==>
  begin
    pad_zone(z);
  end;
end;


-- engine: packer

function sector_entry_ok(e: Entry): boolean;
var offset: Offset;
begin
  offset := tag[data_tag].lba + data_sector;
  return live(e) & entry[e].state = E_LOADING & entry[e].zone = tag[data_tag].zone &
         entry[e].unit = offset / UNIT_SECTORS;
end;

rule "engine discards sector"
  data_valid &
  (tag[data_tag].state != T_ACTIVE | data_sector >= tag[data_tag].length |
   tag[data_tag].received[data_sector])
==>
var t: Tag;
begin
  t := data_tag;
  if tag[t].state = T_FAILED & data_sector < tag[t].length & !tag[t].received[data_sector] then
    tag[t].received[data_sector] := true;
    if all_received(t) then
      queue_final(t, STS_WRITE_FAIL);
    end;
  else
    error "front end sent a sector the engine cannot place";
  end;
  data_valid := false;
  undefine data_tag;
  undefine data_sector;
  undefine data_owner;
end;

ruleset e: Entry; b: Buffer do
  rule "engine writes sector"
    data_valid & tag[data_tag].state = T_ACTIVE & data_sector < tag[data_tag].length &
    !tag[data_tag].received[data_sector] & sector_entry_ok(e) &
    !buffer_held[entry[e].die][b] & uc_count < UC_DEPTH
  ==>
  var message: UcMessage;
  var offset: Offset;
  begin
    offset := tag[data_tag].lba + data_sector;
    assert entry[e].column[offset % UNIT_SECTORS] = C_OPEN "sector for a column already sent";
    buffer_held[entry[e].die][b] := true;
    bank[entry[e].die][b] := data_owner;
    message.op := UC_SECTOR;
    message.entry := e;
    message.die := entry[e].die;
    message.buffer := b;
    message.column := offset % UNIT_SECTORS;
    message.pad := false;
    message.zone := entry[e].zone;
    message.unit := entry[e].unit;
    push_uc(message);
    entry[e].column[offset % UNIT_SECTORS] := C_SENT;
    tag[data_tag].received[data_sector] := true;
    data_valid := false;
    undefine data_tag;
    undefine data_sector;
    undefine data_owner;
  end;
end;

-- An active append's sector always has a loading entry.
invariant "sector has a unit"
  data_valid & tag[data_tag].state = T_ACTIVE & data_sector < tag[data_tag].length &
  !tag[data_tag].received[data_sector]
  ->
  exists e: Entry do sector_entry_ok(e) end;

ruleset e: Entry; c: Column; b: Buffer do
  rule "engine sends pad"
    entry[e].state = E_LOADING & entry[e].column[c] = C_PAD &
    !buffer_held[entry[e].die][b] & uc_count < UC_DEPTH
  ==>
  var message: UcMessage;
  begin
    buffer_held[entry[e].die][b] := true;
    undefine bank[entry[e].die][b];
    message.op := UC_SECTOR;
    message.entry := e;
    message.die := entry[e].die;
    message.buffer := b;
    message.column := c;
    message.pad := true;
    message.zone := entry[e].zone;
    message.unit := entry[e].unit;
    push_uc(message);
    entry[e].column[c] := C_SENT;
  end;
end;

ruleset e: Entry do
  rule "engine sends program"
    entry[e].state = E_LOADING & !entry[e].program_sent &
    (forall c: Column do entry[e].column[c] = C_SENT end) & uc_count < UC_DEPTH
  ==>
  var message: UcMessage;
  begin
    undefine message;
    message.op := UC_PROGRAM;
    message.entry := e;
    message.die := entry[e].die;
    message.zone := entry[e].zone;
    message.unit := entry[e].unit;
    push_uc(message);
    entry[e].program_sent := true;
  end;
end;

ruleset e: Entry do
  rule "engine sends abort"
    entry[e].state = E_CANCEL & uc_count < UC_DEPTH
  ==>
  var message: UcMessage;
  begin
    undefine message;
    message.op := UC_ABORT;
    message.entry := e;
    message.die := entry[e].die;
    push_uc(message);
    entry[e].state := E_ABORTING;
  end;
end;


-- engine: scoreboard

ruleset z: Zone; e: Entry do
  rule "engine retires head unit"
    entry[e].state = E_PASSED & entry[e].zone = z &
    entry[e].unit * UNIT_SECTORS = zone[z].write_pointer & retired_count < RETIRED_DEPTH
  ==>
  begin
    retired_queue[retired_count].zone := z;
    retired_queue[retired_count].unit := entry[e].unit;
    retired_queue[retired_count].die := entry[e].die;
    retired_count := retired_count + 1;
    zone[z].write_pointer := zone[z].write_pointer + UNIT_SECTORS;
    free_entry(e);
    complete_zone(z);
  end;
end;

rule "engine takes lane message"
  out_count > 0
==>
var message: LaneMessage;
var e: Entry;
begin
  message := out_queue[0];
  pop_out();

  switch message.kind
  case LM_RESET_ON:
    lane_reset_seen_by_engine();

  case LM_RESET_OFF:
    assert lane_reset_seen "lane reset end without start";
    lane_reset_seen := false;

  case LM_STATUS:
    if lane_reset_seen then
      error "status while the lane is in reset";
    end;
    if message.code != ST_DIE_READY then
      e := message.entry;
    end;
    switch message.code
    case ST_DIE_READY:
      if die_ready[message.die] then
        error "die ready twice";
      end;
      die_ready[message.die] := true;

    case ST_PROG_STARTED:
      switch entry[e].state
      case E_LOADING:
        if !entry[e].program_sent then
          error "program started before the program message";
        end;
        entry[e].state := E_PROGRAMMING;
        entry[e].started := true;
      case E_CANCEL, E_ABORTING:
        entry[e].started := true;
      else
        error "unexpected program started";
      end;

    case ST_PASS:
      switch entry[e].state
      case E_PROGRAMMING:
        entry[e].state := E_PASSED;
      case E_CANCEL:
        free_entry(e);
      case E_ABORTING:
      else
        error "unexpected pass";
      end;

    case ST_FAIL:
      switch entry[e].state
      case E_PROGRAMMING:
        rollback(entry[e].zone, false);
        free_entry(e);
      case E_CANCEL:
        free_entry(e);
      case E_ABORTING:
      else
        error "unexpected fail";
      end;

    case ST_CRC_FAIL:
      switch entry[e].state
      case E_LOADING:
        if !entry[e].program_sent then
          error "CRC failure before the program message";
        end;
        rollback(entry[e].zone, false);
        free_entry(e);
      case E_CANCEL:
        free_entry(e);
      case E_ABORTING:
      else
        error "unexpected CRC failure";
      end;

    case ST_ABORT_DONE:
      if entry[e].state != E_ABORTING then
        error "unexpected abort done";
      end;
      free_entry(e);
    end;
  end;
end;


-- lane: unit commands

rule "lane drops unit command in reset"
  uc_count > 0 & lane_in_reset
==>
begin
  pop_uc();
end;

rule "lane takes unit command"
  uc_count > 0 & !lane_in_reset &
  (uc_queue[0].op != UC_ABORT | out_count < OUT_DEPTH)
==>
var message: UcMessage;
var p: Die;
begin
  message := uc_queue[0];
  pop_uc();
  p := message.die;

  switch message.op
  case UC_SECTOR:
    if lane[p].phase != P_READY then
      error "sector for a die that has not reported ready";
    end;
    if lane[p].load_valid then
      if lane[p].load_entry != message.entry then
        error "second loading unit on one die";
      end;
    else
      lane[p].load_valid := true;
      lane[p].load_entry := message.entry;
      lane[p].load_zone := message.zone;
      lane[p].load_unit := message.unit;
      lane[p].program_pending := false;
      lane[p].crc_bad := false;
    end;
    if lane[p].queue_count = BUFFERS then
      error "more sectors queued than buffers";
    end;
    for i: 0..BUFFERS - 1 do
      if i < lane[p].queue_count & lane[p].queue[i].buffer = message.buffer then
        error "buffer queued twice";
      end;
    end;
    lane[p].queue[lane[p].queue_count].buffer := message.buffer;
    lane[p].queue[lane[p].queue_count].column := message.column;
    lane[p].queue[lane[p].queue_count].pad := message.pad;
    lane[p].queue_count := lane[p].queue_count + 1;

  case UC_PROGRAM:
    if !lane[p].load_valid | lane[p].load_entry != message.entry | lane[p].program_pending then
      error "program for a unit that is not loading";
    end;
    lane[p].program_pending := true;

  case UC_ABORT:
    if lane[p].load_valid & lane[p].load_entry = message.entry then
      for i: 0..BUFFERS - 1 do
        if i < lane[p].queue_count then
          return_credit(p, lane[p].queue[i].buffer);
        end;
      end;
      undefine lane[p].queue;
      lane[p].queue_count := 0;
      lane[p].load_valid := false;
      undefine lane[p].load_entry;
      undefine lane[p].load_zone;
      undefine lane[p].load_unit;
      undefine lane[p].program_pending;
      undefine lane[p].crc_bad;
      send_status(ST_ABORT_DONE, message.entry, p);
    elsif lane[p].program_valid & lane[p].program_entry = message.entry then
      lane[p].program_abort := true;
    else
      send_status(ST_ABORT_DONE, message.entry, p);
    end;
  end;
end;


-- lane: die sequencer

ruleset p: Die do
  rule "lane sends die reset"
    !lane_in_reset & lane[p].phase = P_NEED_RESET
  ==>
  begin
    flash_die[p].resets := flash_die[p].resets + 1;
    flash_die[p].busy := false;
    undefine flash_die[p].busy_zone;
    undefine flash_die[p].busy_unit;
    undefine flash_die[p].busy_data;
    undefine flash_die[p].register;
    lane[p].phase := P_RESETTING;
  end;
end;

ruleset p: Die; corrupt: boolean do
  rule "lane transfers sector"
    !lane_in_reset & lane[p].phase = P_READY & lane[p].queue_count > 0 &
    flash_die[p].resets = 0 &
    (!corrupt | (fault_budget > 0 & !lane[p].queue[0].pad))
  ==>
  var item: Queued;
  var owner: Owner;
  begin
    item := lane[p].queue[0];
    for i: 0..BUFFERS - 2 do
      lane[p].queue[i] := lane[p].queue[i + 1];
    end;
    undefine lane[p].queue[BUFFERS - 1];
    lane[p].queue_count := lane[p].queue_count - 1;

    if item.pad then
      undefine owner;
      owner.pad := true;
    else
      if isundefined(bank[p][item.buffer].pad) then
        error "lane read a buffer that holds no sector";
      end;
      owner := bank[p][item.buffer];
    end;

    if corrupt then
      fault_budget := fault_budget - 1;
      lane[p].crc_bad := true;
    elsif !lane[p].crc_bad then
      flash_die[p].register[item.column].zone := lane[p].load_zone;
      flash_die[p].register[item.column].unit := lane[p].load_unit;
      flash_die[p].register[item.column].owner := owner;
    end;
    return_credit(p, item.buffer);
  end;
end;

ruleset p: Die do
  rule "lane starts program"
    !lane_in_reset & lane[p].phase = P_READY & lane[p].load_valid & lane[p].program_pending &
    lane[p].queue_count = 0 & !lane[p].crc_bad & !lane[p].program_valid &
    flash_die[p].resets = 0 & out_count < OUT_DEPTH
  ==>
  begin
    if flash_die[p].busy then
      error "program sent to a busy die";
    end;
    for c: Column do
      if isundefined(flash_die[p].register[c].unit) then
        error "program with a column never transferred";
      end;
      if flash_die[p].register[c].zone != lane[p].load_zone |
         flash_die[p].register[c].unit != lane[p].load_unit then
        error "program with a column of another unit";
      end;
      flash_die[p].busy_data[c] := flash_die[p].register[c].owner;
    end;
    flash_die[p].busy := true;
    flash_die[p].busy_zone := lane[p].load_zone;
    flash_die[p].busy_unit := lane[p].load_unit;
    undefine flash_die[p].register;

    lane[p].program_valid := true;
    lane[p].program_entry := lane[p].load_entry;
    lane[p].program_abort := false;
    send_status(ST_PROG_STARTED, lane[p].load_entry, p);
    lane[p].load_valid := false;
    undefine lane[p].load_entry;
    undefine lane[p].load_zone;
    undefine lane[p].load_unit;
    undefine lane[p].program_pending;
    undefine lane[p].crc_bad;
  end;
end;

ruleset p: Die do
  rule "lane reports CRC failure"
    !lane_in_reset & lane[p].load_valid & lane[p].program_pending &
    lane[p].queue_count = 0 & lane[p].crc_bad & out_count < OUT_DEPTH
  ==>
  begin
    send_status(ST_CRC_FAIL, lane[p].load_entry, p);
    lane[p].load_valid := false;
    undefine lane[p].load_entry;
    undefine lane[p].load_zone;
    undefine lane[p].load_unit;
    undefine lane[p].program_pending;
    undefine lane[p].crc_bad;
  end;
end;

rule "lane takes die status"
  channel_count > 0 & (lane_in_reset | out_count < OUT_DEPTH)
==>
var status: ChannelStatus;
var p: Die;
begin
  status := channel_queue[0];
  pop_channel();
  p := status.die;
  if !lane_in_reset then
    if status.code = CHS_RESET_DONE then
      -- A die reset started before a lane reset answers after it, so a reset
      -- done that the lane does not expect is ignored. The controller holds
      -- every later command to the die until all its resets have finished.
      if lane[p].phase = P_RESETTING then
        lane[p].phase := P_READY;
        send_die_ready(p);
      end;
    elsif lane[p].phase = P_READY then
      if !lane[p].program_valid then
        error "program status with no program outstanding";
      end;
      if lane[p].program_abort then
        send_status(ST_ABORT_DONE, lane[p].program_entry, p);
      elsif status.code = CHS_PASS then
        send_status(ST_PASS, lane[p].program_entry, p);
      else
        send_status(ST_FAIL, lane[p].program_entry, p);
      end;
      lane[p].program_valid := false;
      undefine lane[p].program_entry;
      undefine lane[p].program_abort;
    end;
  end;
end;


-- lane reset

ruleset keep: 0..TRANSPORT do
  rule "lane reset"
    fault_budget > 0 & !lane_in_reset & keep <= out_count
  ==>
  var message: LaneMessage;
  begin
    fault_budget := fault_budget - 1;
    lane_in_reset := true;
    for i: 0..OUT_DEPTH - 1 do
      if i >= keep then
        undefine out_queue[i];
      end;
    end;
    out_count := keep;
    for d: Die do
      undefine lane[d];
      lane[d].phase := P_NEED_RESET;
      lane[d].load_valid := false;
      lane[d].queue_count := 0;
      lane[d].program_valid := false;
    end;
    undefine message;
    message.kind := LM_RESET_ON;
    push_out(message);
  end;
end;

-- The reset is held long enough for lr_active to reach the engine and for the
-- arm bus to empty, so the release waits for both.
rule "lane reset release"
  lane_in_reset & lane_reset_seen & uc_count = 0 & out_count < OUT_DEPTH
==>
var message: LaneMessage;
begin
  lane_in_reset := false;
  undefine message;
  message.kind := LM_RESET_OFF;
  push_out(message);
end;


-- dies

ruleset d: Die; pass: boolean do
  rule "die finishes program"
    flash_die[d].busy & (pass | fault_budget > 0) & channel_count < CHANNEL_DEPTH
  ==>
  begin
    if pass then
      flash_die[d].flash[flash_die[d].busy_zone][flash_die[d].busy_unit].valid := true;
      flash_die[d].flash[flash_die[d].busy_zone][flash_die[d].busy_unit].data := flash_die[d].busy_data;
      push_channel(d, CHS_PASS);
    else
      fault_budget := fault_budget - 1;
      flash_die[d].flash[flash_die[d].busy_zone][flash_die[d].busy_unit].valid := false;
      undefine flash_die[d].flash[flash_die[d].busy_zone][flash_die[d].busy_unit].data;
      push_channel(d, CHS_FAIL);
    end;
    flash_die[d].busy := false;
    undefine flash_die[d].busy_zone;
    undefine flash_die[d].busy_unit;
    undefine flash_die[d].busy_data;
  end;
end;

ruleset d: Die do
  rule "die finishes reset"
    flash_die[d].resets > 0 & channel_count < CHANNEL_DEPTH
  ==>
  begin
    flash_die[d].resets := flash_die[d].resets - 1;
    push_channel(d, CHS_RESET_DONE);
  end;
end;


-- quiescent end state

rule "rest"
  host_quiet()
==>
begin
end;


-- ownership

invariant "free entry unknown to the lane"
  forall e: Entry do
    entry[e].state = E_FREE ->
      (forall d: Die do
         !(lane[d].load_valid & lane[d].load_entry = e) &
         !(lane[d].program_valid & lane[d].program_entry = e) end) &
      (forall i: 0..OUT_DEPTH - 1 do
         !(i < out_count & out_queue[i].kind = LM_STATUS & out_queue[i].code != ST_DIE_READY &
           out_queue[i].entry = e) end) &
      (lane_in_reset |
       forall i: 0..UC_DEPTH - 1 do !(i < uc_count & uc_queue[i].entry = e) end)
  end;

-- A cancelled unit whose status crossed its abort may still count as
-- programming here, so only uncancelled programming units are counted.
invariant "one loading and one programming unit per die"
  forall d: Die do
    (forall e: Entry do forall f: Entry do
       (e != f & entry[e].state != E_FREE & entry[f].state != E_FREE &
        entry[e].die = d & entry[f].die = d) ->
       !((entry[e].state = E_LOADING | ((entry[e].state = E_CANCEL | entry[e].state = E_ABORTING) & !entry[e].started)) &
         (entry[f].state = E_LOADING | ((entry[f].state = E_CANCEL | entry[f].state = E_ABORTING) & !entry[f].started))) &
       !(entry[e].state = E_PROGRAMMING & entry[f].state = E_PROGRAMMING)
     end end)
  end;

invariant "free buffer unknown to the lane"
  forall d: Die do forall b: Buffer do
    !buffer_held[d][b] ->
      (forall i: 0..BUFFERS - 1 do !(i < lane[d].queue_count & lane[d].queue[i].buffer = b) end)
  end end;

invariant "one unit per offset range"
  forall e: Entry do forall f: Entry do
    (e != f & live(e) & live(f)) -> !(entry[e].zone = entry[f].zone & entry[e].unit = entry[f].unit)
  end end;

invariant "pointers ordered"
  forall z: Zone do
    zone[z].write_pointer <= zone[z].allocation & zone[z].write_pointer % UNIT_SECTORS = 0
  end;

liveness "every append and unit completes"
  host_quiet();
