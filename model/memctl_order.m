const
  ADDRESSES : 2;
  IDS : 2;
  QUEUE_DEPTH : 2;
  REORDER_DEPTH : 2;

  -- 0 puts the two addresses in banks of different bank groups, 1 puts them in two rows of bank 0
  ROWS_SHARE_BANK : 0;

  -- 0 lets responses of different ids pass each other, 1 retires in allocation order
  RETIRE_IN_ORDER : 0;

  -- a request is live from acceptance to its response, so at most one in each
  -- crossing fifo and one per reorder slot
  LIVE_REQUESTS : REORDER_DEPTH + 2;

type
  Address : 0..ADDRESSES - 1;
  Bank : 0..1;
  Row : 0..1;
  Data : 0..2;
  Id : scalarset(IDS);
  Tag : scalarset(LIVE_REQUESTS);
  ReorderSlot : scalarset(REORDER_DEPTH);
  QueueIndex : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  Kind : enum { READ, WRITE };
  Command : enum { ACT, PRE, RD, WR };
  Progress : enum { QUEUED, ISSUED, DONE };

  Request : record
    id : Id;
    kind : Kind;
    address : Address;
    data : Data;
    tag : Tag;
  end;

  QueueEntry : record
    kind : Kind;
    address : Address;
    data : Data;
    reorder : ReorderSlot;
  end;

  CommandQueue : record
    count : QueueCount;
    entry : array [QueueIndex] of QueueEntry;
  end;

  ReorderEntry : record
    progress : Progress;
    id : Id;
    kind : Kind;
    data : Data;
    tag : Tag;
  end;

  PhyCommand : record
    command : Command;
    bank : Bank;
    row : Row;
    address : Address;
    data : Data;
    reorder : ReorderSlot;
  end;

  ReadData : record
    reorder : ReorderSlot;
    data : Data;
  end;

  Response : record
    id : Id;
    kind : Kind;
    data : Data;
    tag : Tag;
  end;

  LedgerEntry : record
    id : Id;
    kind : Kind;
    expect : Data;
  end;

var
  -- host and its record of accepted requests
  ledger : array [Tag] of LedgerEntry;
  host_older : array [Tag] of array [Tag] of boolean;
  shadow : array [Address] of Data;

  -- clock crossings
  ingress : Request;
  response : Response;

  -- controller
  queue : array [Bank] of CommandQueue;
  reorder : array [ReorderSlot] of ReorderEntry;
  reorder_older : array [ReorderSlot] of array [ReorderSlot] of boolean;
  open_row : array [Bank] of Row;

  -- phy and device
  phy : PhyCommand;
  read_return : ReadData;
  device_row : array [Bank] of Row;
  memory : array [Address] of Data;

-- address map
function bank_of(address : Address) : Bank;
begin
  if ROWS_SHARE_BANK = 1 then
    return 0;
  end;
  return address;
end;

function row_of(address : Address) : Row;
begin
  if ROWS_SHARE_BANK = 1 then
    return address;
  end;
  return 0;
end;

-- same-address entries keep arrival order unless both are reads
function blocked(b : Bank; e : QueueIndex) : boolean;
begin
  for i : QueueIndex do
    if i < e & queue[b].entry[i].address = queue[b].entry[e].address
       & (queue[b].entry[i].kind = WRITE | queue[b].entry[e].kind = WRITE) then
      return true;
    end;
  end;
  return false;
end;

-- reorder_older is kept only for pairs that must stay ordered
function waits_on_older(r : ReorderSlot) : boolean;
begin
  for s : ReorderSlot do
    if s != r & !isundefined(reorder[s].progress) & !isundefined(reorder_older[s][r])
       & reorder_older[s][r] then
      return true;
    end;
  end;
  return false;
end;

procedure pop(b : Bank; e : QueueIndex);
begin
  for i : QueueIndex do
    if i >= e & i + 1 < queue[b].count then
      queue[b].entry[i] := queue[b].entry[i + 1];
    end;
  end;
  undefine queue[b].entry[queue[b].count - 1];
  queue[b].count := queue[b].count - 1;
end;

procedure free_reorder_slot(r : ReorderSlot);
begin
  undefine reorder[r];
  undefine reorder_older[r];
  for s : ReorderSlot do
    undefine reorder_older[s][r];
  end;
end;

procedure retire(t : Tag);
begin
  undefine ledger[t];
  undefine host_older[t];
  for u : Tag do
    undefine host_older[u][t];
  end;
end;

-- ownership counts
function carriers(t : Tag) : 0..LIVE_REQUESTS + 2;
var n : 0..LIVE_REQUESTS + 2;
begin
  n := 0;
  if !isundefined(ingress.tag) & ingress.tag = t then
    n := n + 1;
  end;
  for r : ReorderSlot do
    if !isundefined(reorder[r].tag) & reorder[r].tag = t then
      n := n + 1;
    end;
  end;
  if !isundefined(response.tag) & response.tag = t then
    n := n + 1;
  end;
  return n;
end;

function reorder_references(r : ReorderSlot) : 0..2 * QUEUE_DEPTH + 2;
var n : 0..2 * QUEUE_DEPTH + 2;
begin
  n := 0;
  for b : Bank do
    for i : QueueIndex do
      if i < queue[b].count & queue[b].entry[i].reorder = r then
        n := n + 1;
      end;
    end;
  end;
  if !isundefined(phy.reorder) & phy.reorder = r then
    n := n + 1;
  end;
  if !isundefined(read_return.reorder) & read_return.reorder = r then
    n := n + 1;
  end;
  return n;
end;

-- host
ruleset id : Id; kind : Kind; address : Address do
  rule "host sends request"
    isundefined(ingress.tag)
  ==>
  var found : boolean;
  begin
    found := false;
    for t : Tag do
      if !found & isundefined(ledger[t].kind) then
        found := true;
        for u : Tag do
          if !isundefined(ledger[u].kind) & ledger[u].id = id then
            host_older[u][t] := true;
            host_older[t][u] := false;
          end;
        end;
        ledger[t].id := id;
        ledger[t].kind := kind;
        ingress.id := id;
        ingress.kind := kind;
        ingress.address := address;
        ingress.tag := t;
        if kind = WRITE then
          shadow[address] := (shadow[address] + 1) % 3;
          ingress.data := shadow[address];
        else
          ledger[t].expect := shadow[address];
        end;
      end;
    end;
    if !found then
      error "more requests live than the crossings and reorder buffer can hold";
    end;
  end;
end;

rule "host takes response"
  !isundefined(response.tag)
==>
var t : Tag;
begin
  t := response.tag;
  if isundefined(ledger[t].kind) then
    error "second response to one request";
  end;
  if ledger[t].id != response.id | ledger[t].kind != response.kind then
    error "response does not match its request";
  end;
  for u : Tag do
    if u != t & !isundefined(ledger[u].kind) & ledger[u].id = ledger[t].id & host_older[u][t] then
      error "response passes an older request with the same id";
    end;
  end;
  if ledger[t].kind = READ & response.data != ledger[t].expect then
    error "read returns data other than the latest accepted write";
  end;
  retire(t);
  undefine response;
end;

-- controller intake
rule "controller sorts request"
  !isundefined(ingress.tag)
  & queue[bank_of(ingress.address)].count < QUEUE_DEPTH
  & exists r : ReorderSlot do isundefined(reorder[r].progress) end
==>
var b : Bank;
    r : ReorderSlot;
begin
  for s : ReorderSlot do
    if isundefined(reorder[s].progress) then
      r := s;
    end;
  end;
  for s : ReorderSlot do
    if !isundefined(reorder[s].progress) & (RETIRE_IN_ORDER = 1 | reorder[s].id = ingress.id) then
      reorder_older[s][r] := true;
      reorder_older[r][s] := false;
    end;
  end;
  reorder[r].progress := QUEUED;
  reorder[r].id := ingress.id;
  reorder[r].kind := ingress.kind;
  reorder[r].tag := ingress.tag;

  b := bank_of(ingress.address);
  queue[b].entry[queue[b].count].kind := ingress.kind;
  queue[b].entry[queue[b].count].address := ingress.address;
  queue[b].entry[queue[b].count].reorder := r;

  if ingress.kind = WRITE then
    queue[b].entry[queue[b].count].data := ingress.data;
  end;

  queue[b].count := queue[b].count + 1;
  undefine ingress;
end;

-- scheduler
ruleset b : Bank; e : QueueIndex do
  rule "scheduler activates row"
    e < queue[b].count & isundefined(phy.command) & isundefined(open_row[b])
  ==>
  begin
    phy.command := ACT;
    phy.bank := b;
    phy.row := row_of(queue[b].entry[e].address);
    open_row[b] := phy.row;
  end;

  rule "scheduler issues column command"
    e < queue[b].count & isundefined(phy.command) & !blocked(b, e)
    & !isundefined(open_row[b]) & open_row[b] = row_of(queue[b].entry[e].address)
  ==>
  var entry : QueueEntry;
  begin
    entry := queue[b].entry[e];
    phy.bank := b;
    phy.row := open_row[b];
    phy.address := entry.address;
    phy.reorder := entry.reorder;
    if entry.kind = READ then
      phy.command := RD;
    else
      -- the write buffer is read in the grant cycle and the entry is free from the next
      phy.command := WR;
      phy.data := entry.data;
    end;
    reorder[entry.reorder].progress := ISSUED;
    pop(b, e);
  end;
end;

-- stands for row misses, refresh and the page-close timer alike
ruleset b : Bank do
  rule "scheduler precharges bank"
    isundefined(phy.command) & !isundefined(open_row[b])
  ==>
  begin
    phy.command := PRE;
    phy.bank := b;
    undefine open_row[b];
  end;
end;

-- device
rule "device takes command"
  !isundefined(phy.command) & (phy.command != RD | isundefined(read_return.reorder))
==>
begin
  switch phy.command
  case ACT:
    if !isundefined(device_row[phy.bank]) then
      error "activate to an open bank";
    end;
    device_row[phy.bank] := phy.row;

  case PRE:
    if isundefined(device_row[phy.bank]) then
      error "precharge to a closed bank";
    end;
    undefine device_row[phy.bank];

  case RD:
    if isundefined(device_row[phy.bank]) | device_row[phy.bank] != phy.row then
      error "read to a row that is not open";
    end;
    read_return.reorder := phy.reorder;
    read_return.data := memory[phy.address];

  case WR:
    if isundefined(device_row[phy.bank]) | device_row[phy.bank] != phy.row then
      error "write to a row that is not open";
    end;
    if reorder[phy.reorder].progress != ISSUED | reorder[phy.reorder].kind != WRITE then
      error "write completion for a slot that is not waiting";
    end;
    memory[phy.address] := phy.data;
    reorder[phy.reorder].progress := DONE;
  end;
  undefine phy;
end;

-- response path
rule "reorder buffer takes read data"
  !isundefined(read_return.reorder)
==>
var r : ReorderSlot;
begin
  r := read_return.reorder;
  if isundefined(reorder[r].progress) | reorder[r].progress != ISSUED | reorder[r].kind != READ then
    error "read data for a slot that is not waiting";
  end;
  reorder[r].data := read_return.data;
  reorder[r].progress := DONE;
  undefine read_return;
end;

ruleset r : ReorderSlot do
  rule "reorder buffer releases response"
    !isundefined(reorder[r].progress) & reorder[r].progress = DONE
    & isundefined(response.tag) & !waits_on_older(r)
  ==>
  begin
    response.id := reorder[r].id;
    response.kind := reorder[r].kind;
    response.tag := reorder[r].tag;
    if reorder[r].kind = READ then
      response.data := reorder[r].data;
    end;
    free_reorder_slot(r);
  end;
end;

startstate
begin
  undefine ledger;
  undefine host_older;
  undefine ingress;
  undefine response;
  undefine queue;
  undefine reorder;
  undefine reorder_older;
  undefine open_row;
  undefine phy;
  undefine read_return;
  undefine device_row;
  for b : Bank do
    queue[b].count := 0;
  end;
  for a : Address do
    shadow[a] := 0;
    memory[a] := 0;
  end;
end;

-- checks
invariant "one response each"
  forall t : Tag do
    isundefined(ledger[t].kind) ? carriers(t) = 0 : carriers(t) = 1
  end;

invariant "reorder slot owned once"
  forall r : ReorderSlot do
    isundefined(reorder[r].progress)
      ? reorder_references(r) = 0
      : !isundefined(ledger[reorder[r].tag].kind)
        & ledger[reorder[r].tag].id = reorder[r].id
        & ledger[reorder[r].tag].kind = reorder[r].kind
        & reorder_references(r) = (reorder[r].progress = DONE ? 0 : 1)
  end;

liveness "accepted requests complete"
  forall t : Tag do
    isundefined(ledger[t].kind)
  end;
