const
  DEPTH : 2;
  ROB_DEPTH : 2;
  INFLIGHT_DEPTH : 4;
  ADDRESSES : 2;

  -- request fifo, reorder slots, response register and response fifo
  LIVE_REQUESTS : ROB_DEPTH + 3;

type
  Entry : 0..DEPTH - 1;
  Tag : 0..ROB_DEPTH - 1;
  Pointer : 0..2 * ROB_DEPTH - 1;
  Address : 0..ADDRESSES - 1;
  Data : 0..2;
  Command : enum { NOP, RD, WR };
  FlightCount : 0..INFLIGHT_DEPTH;
  LedgerCount : 0..LIVE_REQUESTS;

  Request : record
    write : boolean;
    address : Address;
    data : Data;
  end;

  Expected : record
    write : boolean;
    data : Data;
  end;

var
  -- host
  ledger : array [0..LIVE_REQUESTS - 1] of Expected;
  ledger_count : LedgerCount;
  shadow : array [Address] of Data;
  request : Request;
  response_fifo : Expected;

  phase : boolean;

  -- queue tables
  valid : array [Entry] of boolean;
  write : array [Entry] of boolean;
  address : array [Entry] of Address;
  older : array [Entry] of array [Entry] of boolean;
  depends : array [Entry] of array [Entry] of boolean;
  payload : array [Entry] of Tag;
  payload_read : Tag;
  write_buffer : array [Entry] of Data;
  stage_data : Data;

  -- what each entry and the issue stage should carry, for checking only
  owner : array [Entry] of Tag;
  carried : array [Entry] of Data;
  stage_owner : Tag;
  stage_carried : Data;

  -- issue stage and output register
  stage_cmd : Command;
  stage_address : Address;
  out_cmd : Command;
  out_address : Address;
  out_wdata : Data;

  -- device
  memory : array [Address] of Data;
  device_return : array [0..INFLIGHT_DEPTH - 1] of Data;
  device_count : FlightCount;

  -- reorder buffer
  allocate_pointer : Pointer;
  retire_pointer : Pointer;
  slot_write : array [Tag] of boolean;
  done : array [Tag] of boolean;
  reorder_data : array [Tag] of Data;
  sram_data : Data;
  flight_tag : array [0..INFLIGHT_DEPTH - 1] of Tag;
  flight_count : FlightCount;
  read_pending : boolean;
  response_valid : boolean;
  response_write : boolean;
  response_data : Data;

function allocated(t : Tag) : boolean;
var distance : Pointer;
begin
  distance := (allocate_pointer + 2 * ROB_DEPTH - retire_pointer) % (2 * ROB_DEPTH);
  return (t + ROB_DEPTH - retire_pointer % ROB_DEPTH) % ROB_DEPTH < distance;
end;

function tag_holders(t : Tag) : 0..DEPTH + INFLIGHT_DEPTH + 2;
var n : 0..DEPTH + INFLIGHT_DEPTH + 2;
begin
  n := 0;
  for e : Entry do
    if valid[e] & owner[e] = t then
      n := n + 1;
    end;
  end;
  if stage_cmd != NOP & stage_owner = t then
    n := n + 1;
  end;
  for f : 0..INFLIGHT_DEPTH - 1 do
    if f < flight_count & flight_tag[f] = t then
      n := n + 1;
    end;
  end;
  if !isundefined(done[t]) & done[t] then
    n := n + 1;
  end;
  return n;
end;

-- host
ruleset write_request : boolean; target : Address do
  rule "host sends request"
    isundefined(request.address)
  ==>
  begin
    if ledger_count = LIVE_REQUESTS then
      error "more requests live than the crossings and reorder buffer can hold";
    end;
    request.write := write_request;
    request.address := target;
    ledger[ledger_count].write := write_request;
    if write_request then
      shadow[target] := (shadow[target] + 1) % 3;
      request.data := shadow[target];
    else
      ledger[ledger_count].data := shadow[target];
    end;
    ledger_count := ledger_count + 1;
  end;
end;

rule "host takes response"
  !isundefined(response_fifo.write)
==>
begin
  if ledger_count = 0 then
    error "response with no request waiting";
  end;
  if response_fifo.write != ledger[0].write then
    error "response out of request order";
  end;
  if !response_fifo.write & response_fifo.data != ledger[0].data then
    error "read returns data other than the latest accepted write";
  end;
  for i : 0..LIVE_REQUESTS - 2 do
    if i + 1 < ledger_count then
      ledger[i] := ledger[i + 1];
    end;
  end;
  undefine ledger[ledger_count - 1];
  ledger_count := ledger_count - 1;
  undefine response_fifo;
end;

-- one rule firing is one controller clock. column readiness per entry and the phy read valid
-- are free inputs that stand for bank timing, hit streaks, refresh holds and read latency.
ruleset ready_first : boolean; ready_second : boolean; phy_valid : boolean do
  rule "controller clock"
    phy_valid -> device_count > 0
  ==>
  var decide, sample, grant, insert, issue_write, buffer_store : boolean;
      read_stall, reorder_full, return_write, retire, retire_read, response_push, response_load : boolean;
      ready, column_ok, dequeue, conflict : array [Entry] of boolean;
      pick, free_entry : Entry;
      allocate_tag, head, return_tag : Tag;
      found : boolean;
  begin
    -- combinational view of this cycle
    decide := !phase;
    sample := phase;
    ready[0] := ready_first;
    ready[1] := ready_second;
    read_stall := flight_count >= INFLIGHT_DEPTH - 2;

    for e : Entry do
      column_ok[e] := valid[e] & ready[e] & (write[e] | !read_stall);
      for f : Entry do
        if valid[e] & depends[e][f] then
          column_ok[e] := false;
        end;
      end;
    end;

    grant := false;
    for e : Entry do
      dequeue[e] := false;
      if decide & column_ok[e] then
        found := true;
        for f : Entry do
          if column_ok[f] & older[e][f] then
            found := false;
          end;
        end;
        if found then
          grant := true;
          pick := e;
          dequeue[e] := true;
        end;
      end;
    end;
    issue_write := grant & write[pick];

    free_entry := DEPTH - 1;
    found := false;
    for e : Entry do
      if !found & !valid[e] then
        free_entry := e;
        found := true;
      end;
    end;

    reorder_full := (allocate_pointer + 2 * ROB_DEPTH - retire_pointer) % (2 * ROB_DEPTH) = ROB_DEPTH;
    allocate_tag := allocate_pointer % ROB_DEPTH;
    head := retire_pointer % ROB_DEPTH;

    -- a queue takes no insert while its payload is read, and the write buffer no store while it is read
    insert := !isundefined(request.address) & !reorder_full & found
              & !grant & !(request.write & issue_write);
    buffer_store := insert & request.write;

    for e : Entry do
      conflict[e] := insert & valid[e] & address[e] = request.address & (write[e] | request.write);
    end;

    return_write := flight_count > 0 & sample & phy_valid;
    if sample & phy_valid & flight_count = 0 then
      error "read data with no read in flight";
    end;
    if return_write then
      return_tag := flight_tag[0];
    end;

    response_push := response_valid & isundefined(response_fifo.write);
    retire := allocate_pointer != retire_pointer & done[head] & !return_write
              & !read_pending & (!response_valid | response_push);
    retire_read := retire & !slot_write[head];
    response_load := read_pending | (retire & slot_write[head]);

    -- device takes the output register
    if out_cmd = WR then
      memory[out_address] := out_wdata;
    elsif out_cmd = RD then
      if device_count = INFLIGHT_DEPTH then
        error "device read data overflows";
      end;
      device_return[device_count] := memory[out_address];
      device_count := device_count + 1;
    end;

    -- output register
    out_cmd := stage_cmd;
    if stage_cmd != NOP then
      out_address := stage_address;
    else
      undefine out_address;
    end;
    if stage_cmd = WR then
      out_wdata := stage_data;
    else
      undefine out_wdata;
    end;

    -- issue stage, payload and write data arrive from the srams
    if stage_cmd != NOP then
      if isundefined(payload_read) | payload_read != stage_owner then
        error "payload tag read for another request";
      end;
    end;
    if stage_cmd = WR then
      if isundefined(stage_data) | stage_data != stage_carried then
        error "write data read for another request";
      end;
      if !allocated(payload_read) | !slot_write[payload_read] | done[payload_read] then
        error "write completion for a slot that is not waiting";
      end;
      done[payload_read] := true;
    elsif stage_cmd = RD then
      if flight_count = INFLIGHT_DEPTH then
        error "reads in flight overflow";
      end;
      flight_tag[flight_count] := payload_read;
      flight_count := flight_count + 1;
    end;

    if grant then
      if write[pick] then
        stage_cmd := WR;
      else
        stage_cmd := RD;
      end;
      stage_address := address[pick];
      stage_owner := owner[pick];
      if write[pick] then
        stage_carried := carried[pick];
      else
        undefine stage_carried;
      end;
    else
      stage_cmd := NOP;
      undefine stage_address;
      undefine stage_owner;
      undefine stage_carried;
    end;

    -- payload sram, one port shared by insert and grant
    undefine payload_read;
    if insert then
      payload[free_entry] := allocate_tag;
    elsif grant then
      payload_read := payload[pick];
    end;

    -- write buffer sram, one port shared by store and wr issue
    undefine stage_data;
    if issue_write then
      if buffer_store then
        write_buffer[pick] := request.data;
      else
        stage_data := write_buffer[pick];
      end;
    elsif buffer_store then
      write_buffer[free_entry] := request.data;
    end;

    -- queue tables
    for e : Entry do
      if valid[e] & !dequeue[e] then
        for f : Entry do
          if dequeue[f] then
            older[e][f] := false;
            depends[e][f] := false;
          end;
        end;
      end;
    end;
    if grant then
      valid[pick] := false;
      undefine write[pick];
      undefine address[pick];
      undefine older[pick];
      undefine depends[pick];
      undefine payload[pick];
      undefine owner[pick];
      undefine carried[pick];
      undefine write_buffer[pick];
    end;
    if insert then
      for f : Entry do
        older[free_entry][f] := valid[f] | dequeue[f];
        depends[free_entry][f] := conflict[f];
      end;
      valid[free_entry] := true;
      write[free_entry] := request.write;
      address[free_entry] := request.address;
      owner[free_entry] := allocate_tag;
      if request.write then
        carried[free_entry] := request.data;
      end;
    end;

    -- reorder buffer
    if return_write then
      if !allocated(return_tag) | slot_write[return_tag] | done[return_tag] then
        error "read data for a slot that is not waiting";
      end;
      reorder_data[return_tag] := device_return[0];
      done[return_tag] := true;
      for f : 0..INFLIGHT_DEPTH - 2 do
        if f + 1 < flight_count then
          flight_tag[f] := flight_tag[f + 1];
        end;
        if f + 1 < device_count then
          device_return[f] := device_return[f + 1];
        end;
      end;
      undefine flight_tag[flight_count - 1];
      flight_count := flight_count - 1;
      undefine device_return[device_count - 1];
      device_count := device_count - 1;
    end;

    if response_push then
      response_fifo.write := response_write;
      if !response_write then
        response_fifo.data := response_data;
      end;
    end;

    if response_load then
      if read_pending then
        response_data := sram_data;
      else
        undefine response_data;
      end;
    end;
    response_valid := response_load | (response_valid & !response_push);
    read_pending := retire_read;
    if !response_valid & !read_pending then
      undefine response_write;
      undefine response_data;
    end;

    undefine sram_data;
    if retire then
      response_write := slot_write[head];
      if retire_read then
        sram_data := reorder_data[head];
      end;
      undefine slot_write[head];
      undefine done[head];
      undefine reorder_data[head];
      retire_pointer := (retire_pointer + 1) % (2 * ROB_DEPTH);
    end;

    if insert then
      slot_write[allocate_tag] := request.write;
      done[allocate_tag] := false;
      allocate_pointer := (allocate_pointer + 1) % (2 * ROB_DEPTH);
      undefine request;
    end;

    phase := !phase;
  end;
end;

startstate
begin
  undefine ledger;
  ledger_count := 0;
  undefine request;
  undefine response_fifo;
  phase := true;
  for e : Entry do
    valid[e] := false;
  end;
  undefine write;
  undefine address;
  undefine older;
  undefine depends;
  undefine payload;
  undefine payload_read;
  undefine write_buffer;
  undefine stage_data;
  undefine owner;
  undefine carried;
  undefine stage_owner;
  undefine stage_carried;
  stage_cmd := NOP;
  undefine stage_address;
  out_cmd := NOP;
  undefine out_address;
  undefine out_wdata;
  undefine device_return;
  device_count := 0;
  allocate_pointer := 0;
  retire_pointer := 0;
  undefine slot_write;
  undefine done;
  undefine reorder_data;
  undefine sram_data;
  undefine flight_tag;
  flight_count := 0;
  read_pending := false;
  response_valid := false;
  undefine response_write;
  undefine response_data;
  for a : Address do
    shadow[a] := 0;
    memory[a] := 0;
  end;
end;

-- checks
invariant "queue tables agree"
  forall e : Entry do
    forall f : Entry do
      !valid[e]
      | (e = f & !older[e][f] & !depends[e][f])
      | (e != f & !valid[f] & !older[e][f] & !depends[e][f])
      | (e != f & valid[f] & older[e][f] != older[f][e]
         & depends[e][f] = (older[e][f] & address[e] = address[f] & (write[e] | write[f])))
    end
  end;

invariant "payload and write data owned by their entry"
  forall e : Entry do
    !valid[e]
    | (!isundefined(payload[e]) & payload[e] = owner[e] & allocated(owner[e])
       & slot_write[owner[e]] = write[e]
       & (!write[e] | (!isundefined(write_buffer[e]) & write_buffer[e] = carried[e])))
  end;

invariant "reorder slot owned once"
  forall t : Tag do
    allocated(t) ? tag_holders(t) = 1 : tag_holders(t) = 0
  end;

liveness "accepted requests complete"
  ledger_count = 0;
