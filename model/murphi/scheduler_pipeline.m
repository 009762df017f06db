-- CONSTANTS
const
  QUEUE_DEPTH: 2;
  ADDRESSES: 2;         -- one address per bank
  TRACKER_DEPTH: 6;
  RETRY_LIMIT: 1;
  WM_HIGH: 2;
  WM_LOW: 1;
  MIN_BATCH: 2;         -- minimum column commands of a mode once it holds work
  WRITE_AGE: 4;         -- cycles a pending write may wait before drain starts
  TURNAROUND: 1;        -- cycles a column command blocks the other direction
  BANK_STALL: 1;        -- longest run of cycles a bank timer may stay busy
  READ_DECIDE: 1;       -- tracker stage at which a read check is registered
  WRITE_PORT: 0;        -- tracker stage of dfi_wrcrc_valid at the port
  IDLE_LOW_CYCLES: 3;   -- req_ready low with the input register empty before pwr_idle
  WATCH: 0;             -- 1: time one request, chosen at arrival, against WAIT_BOUND
  POWER_DOWN: 1;        -- 1: the idle timer may expire and start power-down entry
  WAIT_BOUND: 18;       -- cycles from the top's request register to release

  -- rule variants, 1 is the rule as written in the architecture
  TRACKER_AT_PICK: 1;   -- 0: the tracker loads from the command register one cycle later
  SWITCH_NEEDS_WORK: 1; -- 0: a mode change does not need dependency-free work of the new kind
  READ_AGE_ENDS_DRAIN: 1; -- 0: drain ends only at the low watermark or without eligible writes
  READ_AGE: 4;

-- TYPES
type
  Address: 0..ADDRESSES-1;
  Slot: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  TrackerSlot: 0..TRACKER_DEPTH-1;
  TrackerCount: 0..TRACKER_DEPTH;
  Stage: 0..WRITE_PORT+3;
  Tries: 0..RETRY_LIMIT;
  Wait: 0..WAIT_BOUND;
  Turn: 0..TURNAROUND;
  Stall: 0..BANK_STALL;
  Batch: 0..MIN_BATCH;
  LowCount: 0..IDLE_LOW_CYCLES;
  Population: 0..QUEUE_DEPTH+TRACKER_DEPTH+3;
  Mode: enum { ReadMode, WriteMode };
  Power: enum { Running, Draining, Idle };

  QueueEntry: record
    write: boolean;
    address: Address;
    watched: boolean;
  end;

  TrackerEntry: record
    write: boolean;
    address: Address;
    tries: Tries;
    replay: boolean;     -- failed, offered to the pick
    stage: Stage;        -- cycles since issue while in flight
    watched: boolean;
  end;

  Command: record
    valid: boolean;
    write: boolean;
    address: Address;
    tries: Tries;
    watched: boolean;
  end;

-- STATE
var
  -- top side, ungated
  top_valid: boolean;
  top_write: boolean;
  top_address: Address;
  top_watched: boolean;
  gate_enable: boolean;

  -- partition boundary registers
  req_ready: boolean;
  input_valid: boolean;
  input_write: boolean;
  input_address: Address;
  input_watched: boolean;
  request_seen: boolean;    -- registered req_valid, wakes the partition
  pwr_idle: boolean;

  queue: array [Slot] of QueueEntry;
  queue_count: QueueCount;

  tracker: array [TrackerSlot] of TrackerEntry;
  tracker_count: TrackerCount;

  command: Command;         -- DFI command register, column commands only

  mode: Mode;
  batch: Batch;             -- column commands of the current mode since the switch
  turn: Turn;
  turn_write: boolean;      -- direction of the last column command
  stall: array [Address] of Stall;

  power: Power;
  low_count: LowCount;

  write_age: 0..WRITE_AGE;
  read_age: 0..READ_AGE;

  -- checks: one request, chosen at arrival, is timed until it is released
  watch_active: boolean;
  watch_wait: Wait;
  population: Population;

-- ELIGIBILITY
function tracker_blocks(write: boolean; a: Address): boolean;
begin
  for t: TrackerSlot do
    if t < tracker_count then
      if tracker[t].address = a & (tracker[t].write | write) then
        return true;
      end;
    end;
  end;
  return false;
end;

function queue_free(s: Slot): boolean;
begin
  if s >= queue_count then
    return false;
  end;
  for o: Slot do
    if o < s & queue[o].address = queue[s].address then
      return false;
    end;
  end;
  return !tracker_blocks(queue[s].write, queue[s].address);
end;

function free_count(write: boolean): QueueCount;
var n: 0..QUEUE_DEPTH+TRACKER_DEPTH;
begin
  n := 0;
  for s: Slot do
    if queue_free(s) & queue[s].write = write then
      n := n + 1;
    end;
  end;
  for t: TrackerSlot do
    if t < tracker_count then
      if tracker[t].replay & tracker[t].write = write then
        n := n + 1;
      end;
    end;
  end;
  return n > QUEUE_DEPTH ? QUEUE_DEPTH : n;
end;

function pending(write: boolean): boolean;
begin
  for s: Slot do
    if s < queue_count then
      if queue[s].write = write then
        return true;
      end;
    end;
  end;
  for t: TrackerSlot do
    if t < tracker_count then
      if tracker[t].replay & tracker[t].write = write then
        return true;
      end;
    end;
  end;
  return false;
end;

function timer_ready(write: boolean; a: Address; busy: 0..3): boolean;
begin
  if ((busy >> a) & 1) = 1 then
    return false;
  end;
  return turn = 0 | turn_write = write;
end;

function deciding(write: boolean): boolean;
begin
  if !gate_enable then
    return false;
  end;
  for t: TrackerSlot do
    if t < tracker_count then
      if !tracker[t].replay & tracker[t].write = write
         & tracker[t].stage = (write ? WRITE_PORT + 2 : READ_DECIDE) then
        return true;
      end;
    end;
  end;
  return false;
end;

function transfer_now(): boolean;
begin
  return top_valid & req_ready;
end;

-- ORDER
procedure check_order(write: boolean; a: Address; queue_slot: QueueCount);
begin
  for o: Slot do
    -- every queued request to the address of a replay is younger than it
    if o < queue_slot & o < queue_count & queue_slot != QUEUE_DEPTH then
      assert queue[o].address != a "same-address order broken: older queued request";
    end;
  end;
  for t: TrackerSlot do
    if t < tracker_count then
      if tracker[t].address = a & (tracker[t].write | write) & !tracker[t].replay then
        assert false "same-address order broken: conflicting command awaits its CRC";
      end;
    end;
  end;
  if command.valid & command.address = a & (command.write | write) then
    assert false "same-address order broken: conflicting command issued in the previous cycle";
  end;
end;

procedure tracker_append(write: boolean; a: Address; tries: Tries; watched: boolean);
begin
  assert tracker_count < TRACKER_DEPTH "tracker overflow";
  tracker[tracker_count].write := write;
  tracker[tracker_count].address := a;
  tracker[tracker_count].tries := tries;
  tracker[tracker_count].replay := false;
  tracker[tracker_count].stage := 0;
  tracker[tracker_count].watched := watched;
  tracker_count := tracker_count + 1;
end;

procedure tracker_remove(t: TrackerSlot);
begin
  for u: TrackerSlot do
    if u >= t & u + 1 < tracker_count then
      tracker[u] := tracker[u + 1];
    end;
  end;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
end;

procedure queue_remove(s: Slot);
begin
  for u: Slot do
    if u >= s & u + 1 < queue_count then
      queue[u] := queue[u + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure release(t: TrackerSlot);
begin
  if tracker[t].watched then
    watch_active := false;
    watch_wait := 0;
  end;
  tracker_remove(t);
  population := population - 1;
end;

-- CLOCK
-- One rule firing is one clk_mc cycle. The parameters are the cycle's inputs: a request loaded
-- into the top's request register, bank timers still busy, CRC results and the idle timer.
-- Arrival 0 is none, 1 + 2*write + address otherwise. Failure bit 0 fails a deciding read,
-- bit 1 a deciding write.
ruleset arrival: 0..2*ADDRESSES; busy: 0..3; failure: 0..3; idle_timeout: boolean; watch: boolean do
rule "clock"
  (!watch | (WATCH = 1 & arrival != 0 & !watch_active & (transfer_now() | !top_valid)))
  & (!idle_timeout | (POWER_DOWN = 1 & gate_enable & power = Running))
  & (busy = 0 | forall a: Address do stall[a] < BANK_STALL | ((busy >> a) & 1) = 0 end)
  & (failure = 0 | (((failure & 1) = 0 | deciding(false)) & ((failure & 2) = 0 | deciding(true))))
==>
var
  arrive: boolean;
  arrive_write: boolean;
  arrive_address: Address;
  read_ok: boolean;
  write_ok: boolean;
  running: boolean;
  transfer: boolean;
  picked: boolean;
  offered: boolean;
  pick_write: boolean;
  pick_address: Address;
  pick_tries: Tries;
  pick_watched: boolean;
  pick_slot: QueueCount;      -- QUEUE_DEPTH when the pick is a replay
  pick_replay: TrackerCount;  -- TRACKER_DEPTH when the pick is a queue entry
  free_reads: QueueCount;
  free_writes: QueueCount;
  can_leave: boolean;
  next_mode: Mode;
  quiet: boolean;
  t: TrackerCount;
  next_count: QueueCount;
begin
  arrive := arrival != 0;
  arrive_write := arrival > ADDRESSES;
  arrive_address := arrive ? (arrival - 1) % ADDRESSES : 0;
  read_ok := (failure & 1) = 0;
  write_ok := (failure & 2) = 0;
  running := gate_enable;
  transfer := top_valid & req_ready;
  if transfer then
    assert running "request handed over while the partition clock is stopped";
  end;

  if running then
    -- PICK from registered state
    picked := false;
    pick_slot := QUEUE_DEPTH;
    pick_replay := TRACKER_DEPTH;
    -- only the oldest failed entry of the mode's kind is offered
    offered := false;
    for u: TrackerSlot do
      if !offered & u < tracker_count then
        if tracker[u].replay & (tracker[u].write = (mode = WriteMode)) then
          offered := true;
          if timer_ready(tracker[u].write, tracker[u].address, busy) then
            picked := true;
            pick_replay := u;
            pick_write := tracker[u].write;
            pick_address := tracker[u].address;
            pick_tries := tracker[u].tries;
            pick_watched := tracker[u].watched;
          end;
        end;
      end;
    end;
    for s: Slot do
      if !picked & queue_free(s) then
        if queue[s].write = (mode = WriteMode) & timer_ready(queue[s].write, queue[s].address, busy) then
          picked := true;
          pick_slot := s;
          pick_write := queue[s].write;
          pick_address := queue[s].address;
          pick_tries := 0;
          pick_watched := queue[s].watched;
        end;
      end;
    end;

    -- MODE decision from registered state
    free_reads := free_count(false);
    free_writes := free_count(true);
    next_mode := mode;
    if mode = ReadMode then
      can_leave := batch >= 1 & (batch >= MIN_BATCH | free_reads = 0);
      if can_leave & free_writes > 0
         & (free_writes >= WM_HIGH | free_reads = 0 | write_age >= WRITE_AGE) then
        next_mode := WriteMode;
      end;
    else
      can_leave := batch >= 1 & (batch >= MIN_BATCH | free_writes = 0);
      if can_leave & (SWITCH_NEEDS_WORK = 0 | free_reads > 0)
         & (free_writes <= WM_LOW | (READ_AGE_ENDS_DRAIN = 1 & read_age >= READ_AGE)) then
        next_mode := ReadMode;
      end;
    end;

    quiet := queue_count = 0 & tracker_count = 0 & !input_valid & !command.valid & !request_seen;

    -- ISSUE, checked against the registered state
    if picked then
      check_order(pick_write, pick_address, pick_slot);
      if pick_replay != TRACKER_DEPTH then
        tracker_remove(pick_replay);
      else
        queue_remove(pick_slot);
      end;
    end;

    -- TRACKER stages and decisions
    t := 0;
    while t < tracker_count do
      if !tracker[t].replay then
        if (!tracker[t].write & tracker[t].stage = READ_DECIDE)
           | (tracker[t].write & tracker[t].stage = WRITE_PORT + 2) then
          if tracker[t].write ? write_ok : read_ok then
            release(t);
          elsif tracker[t].tries < RETRY_LIMIT then
            tracker[t].tries := tracker[t].tries + 1;
            tracker[t].replay := true;
            undefine tracker[t].stage;
            t := t + 1;
          else
            release(t);
          end;
        else
          tracker[t].stage := tracker[t].stage + 1;
          t := t + 1;
        end;
      else
        t := t + 1;
      end;
    end;

    if TRACKER_AT_PICK = 1 then
      if picked then
        tracker_append(pick_write, pick_address, pick_tries, pick_watched);
      end;
    else
      if command.valid then
        tracker_append(command.write, command.address, command.tries, command.watched);
      end;
    end;
    command.valid := picked;
    if picked then
      command.write := pick_write;
      command.address := pick_address;
      command.tries := pick_tries;
      command.watched := pick_watched;
      turn := TURNAROUND;
      turn_write := pick_write;
    else
      undefine command.write;
      undefine command.address;
      undefine command.tries;
      undefine command.watched;
      if turn > 0 then
        turn := turn - 1;
      end;
    end;
    if turn = 0 then
      undefine turn_write;
    end;

    -- MODE register
    if next_mode != mode then
      mode := next_mode;
      batch := 0;
    elsif picked & batch < MIN_BATCH then
      batch := batch + 1;
    end;

    -- BANK timers
    for a: Address do
      if ((busy >> a) & 1) = 1 then
        stall[a] := stall[a] + 1;
      else
        stall[a] := 0;
      end;
    end;

    -- AGE of waiting work per direction
    if picked & pick_write then
      write_age := 0;
    elsif pending(true) & write_age < WRITE_AGE then
      write_age := write_age + 1;
    elsif !pending(true) then
      write_age := 0;
    end;
    if READ_AGE_ENDS_DRAIN = 1 then
      if picked & !pick_write then
        read_age := 0;
      elsif pending(false) & read_age < READ_AGE then
        read_age := read_age + 1;
      elsif !pending(false) then
        read_age := 0;
      end;
    end;

    -- ENQUEUE
    if input_valid then
      assert queue_count < QUEUE_DEPTH "queue overflow";
      queue[queue_count].write := input_write;
      queue[queue_count].address := input_address;
      queue[queue_count].watched := input_watched;
      queue_count := queue_count + 1;
    end;
    next_count := queue_count;

    -- INPUT register
    input_valid := transfer;
    if transfer then
      input_write := top_write;
      input_address := top_address;
      input_watched := top_watched;
      population := population + 1;
    else
      undefine input_write;
      undefine input_address;
      undefine input_watched;
    end;
    request_seen := top_valid & !transfer;

    -- POWER and req_ready
    switch power
    case Running:
      if quiet & idle_timeout then
        power := Draining;
        low_count := 0;
      end;
    case Draining:
      if !quiet | transfer then
        power := Running;
        low_count := 0;
      elsif !req_ready & low_count < IDLE_LOW_CYCLES then
        low_count := low_count + 1;
        if low_count = IDLE_LOW_CYCLES then
          power := Idle;
        end;
      end;
    case Idle:
      if !quiet then
        power := Running;
        low_count := 0;
      end;
    end;
    pwr_idle := power = Idle;
    req_ready := power = Running & next_count + (transfer ? 1 : 0) + 1 <= QUEUE_DEPTH;
  end;

  -- TOP: the gate enable register sits on the ungated clock
  gate_enable := !(pwr_idle & !top_valid);
  if watch_active & watch_wait < WAIT_BOUND then
    watch_wait := watch_wait + 1;
  end;
  if transfer | !top_valid then
    top_valid := arrive;
    if arrive then
      top_write := arrive_write;
      top_address := arrive_address;
      top_watched := watch;
      if watch then
        watch_active := true;
      end;
    else
      undefine top_write;
      undefine top_address;
      undefine top_watched;
    end;
  end;
end;
end;

-- START
startstate
begin
  top_valid := false;
  undefine top_write;
  undefine top_address;
  undefine top_watched;
  gate_enable := true;
  req_ready := true;
  input_valid := false;
  undefine input_write;
  undefine input_address;
  undefine input_watched;
  request_seen := false;
  pwr_idle := false;
  undefine queue;
  queue_count := 0;
  undefine tracker;
  tracker_count := 0;
  command.valid := false;
  undefine command.write;
  undefine command.address;
  undefine command.tries;
  undefine command.watched;
  mode := ReadMode;
  batch := MIN_BATCH;
  turn := 0;
  undefine turn_write;
  for a: Address do
    stall[a] := 0;
  end;
  power := Running;
  low_count := 0;
  write_age := 0;
  read_age := 0;
  watch_active := false;
  watch_wait := 0;
  population := 0;
end;

-- PROPERTIES
invariant "every request is released in bounded time"
  watch_wait < WAIT_BOUND;

invariant "stopped clock holds no command"
  !gate_enable -> !command.valid;

invariant "every request is held exactly once"
  population = (input_valid ? 1 : 0) + queue_count + tracker_count
               + ((TRACKER_AT_PICK = 0 & command.valid) ? 1 : 0);

invariant "pwr_idle only when empty"
  pwr_idle -> (queue_count = 0 & tracker_count = 0 & !input_valid & !command.valid & !req_ready);
