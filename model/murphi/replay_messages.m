-- CONSTANTS
const
  REQUESTS: 3;       -- requests in one run, accepted in slot order
  ADDRESSES: 2;
  ENTRIES: 2;        -- write-buffer and read-buffer entries each
  RETRY_LIMIT: 2;    -- replays before a command ends with an error
  STRICT_DATA: 0;    -- 1: a read after a write ended by the limit must still see that write
  WRITE_AFTER_READ_RULE: 1;  -- 0: drop the read-ahead-of-write clause from eligibility

-- TYPES
type
  RequestId: 0..REQUESTS-1;
  Address: 0..ADDRESSES-1;
  Entry: 0..ENTRIES-1;
  Owner: 0..REQUESTS;          -- REQUESTS means free
  Value: 0..REQUESTS+1;        -- 0 initial contents, 1+r written by r, REQUESTS+1 corrupt
  Tries: 0..RETRY_LIMIT;
  Count: 0..REQUESTS;

  Phase: enum { Waiting, Queued, Issued, Replay, Done };

  Request: record
    phase: Phase;
    write: boolean;
    address: Address;
    entry: Entry;
    tries: Tries;
    ended_by_limit: boolean;
    writer: Owner;             -- latest write accepted before this read, REQUESTS if none
  end;

  ReadReturn: record
    id: RequestId;
    data: Value;
    ok: boolean;
  end;

  WriteCrc: record
    id: RequestId;
    ok: boolean;
  end;

-- STATE
var
  request: array [RequestId] of Request;
  accepted: Count;

  write_owner: array [Entry] of Owner;   -- fabric free lists
  read_owner: array [Entry] of Owner;
  write_done: array [Entry] of boolean;  -- released, response not yet accepted
  read_done: array [Entry] of boolean;
  last_write: array [Address] of Owner;

  tracker: array [Count] of RequestId;   -- issue order, slot REQUESTS never used
  tracker_count: Count;

  read_returns: array [Count] of ReadReturn;
  read_return_count: Count;
  write_crcs: array [Count] of WriteCrc;
  write_crc_count: Count;

  memory: array [Address] of Value;

-- FUNCTIONS
function corrupt(): Value;
begin
  return REQUESTS + 1;
end;

function awaits_crc(r: RequestId): boolean;
begin
  return request[r].phase = Issued | request[r].phase = Replay;
end;

function eligible(q: RequestId): boolean;
begin
  if request[q].phase != Queued then
    return false;
  end;
  for d: RequestId do
    if d != q & request[d].phase != Waiting & request[d].address = request[q].address then
      if d < q & request[d].phase = Queued then
        return false;
      end;
      if request[d].write & awaits_crc(d) then
        return false;
      end;
      if WRITE_AFTER_READ_RULE = 1 & request[q].write & !request[d].write & awaits_crc(d) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure tracker_append(r: RequestId);
begin
  assert tracker_count < REQUESTS "tracker overflow";
  tracker[tracker_count] := r;
  tracker_count := tracker_count + 1;
end;

-- Returns are matched to the oldest tracker entry of their kind.
function tracker_oldest(write: boolean): Owner;
begin
  for i: Count do
    if i < tracker_count then
      if request[tracker[i]].write = write then
        return tracker[i];
      end;
    end;
  end;
  return REQUESTS;
end;

procedure tracker_remove(r: RequestId);
var found: boolean;
begin
  found := false;
  for i: Count do
    if i < tracker_count then
      if tracker[i] = r then
        found := true;
      end;
      if found & i + 1 < tracker_count then
        tracker[i] := tracker[i + 1];
      end;
    end;
  end;
  assert found "tracker entry missing";
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
end;

-- Order: an older request to the address, with a write on either side, must have finished.
procedure check_order(c: RequestId);
begin
  for d: RequestId do
    if d < c & request[d].phase != Waiting & request[d].address = request[c].address
       & (request[d].write | request[c].write) then
      assert request[d].phase = Done "same-address order broken";
    end;
  end;
end;

procedure finish(r: RequestId; limit_hit: boolean; data: Value);
var e: Entry;
begin
  e := request[r].entry;
  if request[r].write then
    assert write_owner[e] = r "write-buffer release by a request that does not hold the entry";
    assert !write_done[e] "write-buffer entry released twice";
    write_done[e] := true;
  else
    assert read_owner[e] = r "read-buffer return by a request that does not hold the entry";
    assert !read_done[e] "read-buffer entry returned twice";
    read_done[e] := true;
    if !limit_hit then
      if STRICT_DATA = 1 | request[r].writer = REQUESTS then
        assert data = (request[r].writer = REQUESTS ? 0 : request[r].writer + 1) "read returned stale or wrong data";
      elsif !request[request[r].writer].ended_by_limit then
        assert data = request[r].writer + 1 "read returned stale or wrong data";
      end;
    end;
  end;
  request[r].phase := Done;
  request[r].ended_by_limit := limit_hit;
  undefine request[r].tries;
end;

-- CRC failure: replay while tries remain, else end with an error.
procedure failed(r: RequestId);
begin
  if request[r].tries < RETRY_LIMIT then
    request[r].tries := request[r].tries + 1;
    request[r].phase := Replay;
  else
    finish(r, true, 0);
  end;
end;

-- ACCEPT
ruleset write: boolean; a: Address; e: Entry do
  rule "accept"
    accepted < REQUESTS
    & (write ? write_owner[e] = REQUESTS : read_owner[e] = REQUESTS)
  ==>
  var r: RequestId;
  begin
    r := accepted;
    request[r].phase := Queued;
    request[r].write := write;
    request[r].address := a;
    request[r].entry := e;
    request[r].tries := 0;
    request[r].ended_by_limit := false;
    if write then
      write_owner[e] := r;
      last_write[a] := r;
    else
      read_owner[e] := r;
      request[r].writer := last_write[a];
    end;
    accepted := accepted + 1;
  end;
end;

-- ISSUE
-- The device acts on a command in issue order, so the DFI latency is folded into the issue.
ruleset r: RequestId; ok: boolean do
  rule "issue column command"
    eligible(r) | request[r].phase = Replay
  ==>
  var a: Address;
  begin
    a := request[r].address;
    check_order(r);
    if request[r].write then
      assert write_owner[request[r].entry] = r & !write_done[request[r].entry] "write data fetched from an entry not held";
      memory[a] := ok ? r + 1 : corrupt();
      assert write_crc_count < REQUESTS "write CRC channel overflow";
      write_crcs[write_crc_count].id := r;
      write_crcs[write_crc_count].ok := ok;
      write_crc_count := write_crc_count + 1;
    else
      assert read_return_count < REQUESTS "read return channel overflow";
      read_returns[read_return_count].id := r;
      read_returns[read_return_count].data := memory[a];
      read_returns[read_return_count].ok := ok;
      read_return_count := read_return_count + 1;
    end;
    request[r].phase := Issued;
    tracker_append(r);
  end;
end;

-- READ RETURN
rule "read data with CRC"
  read_return_count > 0
==>
var r: RequestId;
    expected: Owner;
begin
  r := read_returns[0].id;
  expected := tracker_oldest(false);
  assert expected = r "read return matched to another command";
  assert request[r].phase = Issued & !request[r].write "unexpected read return";
  tracker_remove(r);
  if read_returns[0].ok then
    finish(r, false, read_returns[0].data);
  else
    failed(r);
  end;
  for i: Count do
    if i + 1 < read_return_count then
      read_returns[i] := read_returns[i + 1];
    end;
  end;
  read_return_count := read_return_count - 1;
  undefine read_returns[read_return_count];
end;

-- WRITE CRC
rule "write CRC"
  write_crc_count > 0
==>
var r: RequestId;
    expected: Owner;
begin
  r := write_crcs[0].id;
  expected := tracker_oldest(true);
  assert expected = r "write CRC matched to another command";
  assert request[r].phase = Issued & request[r].write "unexpected write CRC";
  tracker_remove(r);
  if write_crcs[0].ok then
    finish(r, false, 0);
  else
    failed(r);
  end;
  for i: Count do
    if i + 1 < write_crc_count then
      write_crcs[i] := write_crcs[i + 1];
    end;
  end;
  write_crc_count := write_crc_count - 1;
  undefine write_crcs[write_crc_count];
end;

-- RESPONSES
ruleset e: Entry do
  rule "write response accepted"
    write_done[e]
  ==>
  begin
    assert write_owner[e] != REQUESTS "response for a free write-buffer entry";
    write_owner[e] := REQUESTS;
    write_done[e] := false;
  end;

  rule "read response accepted"
    read_done[e]
  ==>
  begin
    assert read_owner[e] != REQUESTS "response for a free read-buffer entry";
    read_owner[e] := REQUESTS;
    read_done[e] := false;
  end;
end;

-- Keeps the final state from counting as a deadlock.
rule "all finished"
  accepted = REQUESTS
  & forall r: RequestId do request[r].phase = Done end
  & forall e: Entry do !write_done[e] & !read_done[e] end
==>
begin
end;

-- START
startstate
begin
  for r: RequestId do
    request[r].phase := Waiting;
    undefine request[r].write;
    undefine request[r].address;
    undefine request[r].entry;
    undefine request[r].tries;
    undefine request[r].ended_by_limit;
    undefine request[r].writer;
  end;
  accepted := 0;
  for e: Entry do
    write_owner[e] := REQUESTS;
    read_owner[e] := REQUESTS;
    write_done[e] := false;
    read_done[e] := false;
  end;
  for a: Address do
    last_write[a] := REQUESTS;
    memory[a] := 0;
  end;
  undefine tracker;
  tracker_count := 0;
  undefine read_returns;
  read_return_count := 0;
  undefine write_crcs;
  write_crc_count := 0;
end;

-- PROPERTIES
invariant "every entry has one owner"
  forall r: RequestId do
    forall s: RequestId do
      (r != s & request[r].phase != Waiting & request[r].phase != Done
       & request[s].phase != Waiting & request[s].phase != Done
       & request[r].write = request[s].write)
      -> request[r].entry != request[s].entry
    end
  end;

invariant "held entries are owned"
  forall r: RequestId do
    (request[r].phase != Waiting & request[r].phase != Done)
    -> (request[r].write ? write_owner[request[r].entry] = r : read_owner[request[r].entry] = r)
  end;

invariant "tracker holds exactly the issued commands"
  forall r: RequestId do
    (request[r].phase = Issued)
    = (exists i: Count do i < tracker_count & tracker[i] = r end)
  end;

liveness "every request finishes"
  accepted = REQUESTS & forall r: RequestId do request[r].phase = Done end;
