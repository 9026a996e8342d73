-- ----------------------------------------------------------------------------
-- match_pipeline.m  Matcher, queue manager and credit tables per cycle
-- ----------------------------------------------------------------------------

const
  BUFFERS            : 2;
  LINKS              : 2;
  QUEUES             : 2;
  SLOTS              : 2;
  OTHER_SLOTS        : 1;
  QUEUE_CAP          : 1;
  BUFFER_SIZE        : 2;
  REPORT_LOWERS_ONLY : true;
  REPORT_KEEPS_SEND  : true;

  -- phases of the cell time, buffer b reads and writes b cycles later
  PHASES             : 16;
  READ_PHASE         : 0;
  UPDATE_PHASE       : 4;
  REQUEST_PHASE      : 5;
  ENQUEUE_PHASE      : 8;
  FREE_PHASE         : 14;

  NO_BUFFER          : BUFFERS;
  NO_LINK            : LINKS;
  CHARGES            : BUFFERS * LINKS * QUEUES;
  VALUES             : (QUEUE_CAP + 1) * (QUEUE_CAP + 1);
  REPORTS            : LINKS * VALUES;
  EVENTS             : CHARGES + REPORTS;
  DRAINS             : 1 << (LINKS * QUEUES);
  PICKS              : 9;

-- ============================================================================
-- Types
-- ============================================================================

type
  buffer_t : 0..BUFFERS - 1;
  link_t   : 0..LINKS - 1;
  queue_t  : 0..QUEUES - 1;
  slot_t   : 0..SLOTS - 1;
  phase_t  : 0..PHASES - 1;
  length_t : 0..SLOTS;
  count_t  : 0..QUEUE_CAP + 1;
  sum_t    : 0..QUEUES * (QUEUE_CAP + 1);
  queued_t : 0..BUFFERS * SLOTS;
  commit_t : 0..BUFFERS * SLOTS + QUEUES * (QUEUE_CAP + 1);

  slot_state_t : enum { WAITING, QUEUED, GRANTED, READING };

  -- what the slot holds, kept for checking only
  cell_t : record
    state : slot_state_t;
    link  : link_t;
    queue : queue_t;
  end;

  -- descriptor SRAM word: the cell behind this one
  descriptor_t : record
    next  : slot_t;
    queue : queue_t;
  end;

  queue_entry_t : record
    length     : length_t;
    head       : slot_t;
    tail       : slot_t;
    head_queue : queue_t;
  end;

  selected_t : record
    slot  : slot_t;
    link  : link_t;
    queue : queue_t;
  end;

  dequeue_t : record
    slot       : slot_t;
    link       : link_t;
    queue      : queue_t;
    next       : slot_t;
    next_queue : queue_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  phase        : phase_t;

  -- cell buffers and queue manager
  cell         : array [buffer_t] of array [slot_t] of cell_t;
  descriptor   : array [buffer_t] of array [slot_t] of descriptor_t;
  queue        : array [buffer_t] of array [link_t] of queue_entry_t;
  waiting      : array [buffer_t] of selected_t;
  reading      : array [buffer_t] of slot_t;

  -- matcher
  request      : array [buffer_t] of array [link_t] of boolean;
  granted      : array [link_t] of buffer_t;
  matched      : array [buffer_t] of dequeue_t;
  dequeue      : array [buffer_t] of dequeue_t;

  -- credit tracker and link selector
  outstanding  : array [link_t] of array [queue_t] of count_t;
  committed    : array [link_t] of commit_t;

  -- cells sent and not yet drained downstream
  downstream   : array [link_t] of array [queue_t] of count_t;

-- ============================================================================
-- Counts and lookups
-- ============================================================================

function Digit(value : 0..PICKS - 1; position : 0..7; base : 2..9) : 0..8;
var
  rest  : 0..PICKS - 1;
  count : 0..7;
begin
  rest := value;
  count := position;
  while count > 0 do
    rest := rest / base;
    count := count - 1;
  end;
  return rest % base;
end;

function Power(base : 2..9; exponent : 0..7) : 0..4096;
var
  result : 0..4096;
  count  : 0..7;
begin
  result := 1;
  count := exponent;
  while count > 0 do
    result := result * base;
    count := count - 1;
  end;
  return result;
end;

function Total(e : link_t) : sum_t;
var n : sum_t;
begin
  n := 0;
  for q : queue_t do n := n + outstanding[e][q]; end;
  return n;
end;

function Queued(e : link_t) : queued_t;
var n : queued_t;
begin
  n := 0;
  for b : buffer_t do
    for s : slot_t do
      if !isundefined(cell[b][s].state) then
        if cell[b][s].state != READING & cell[b][s].link = e then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function Linked(b : buffer_t; e : link_t) : length_t;
var n : length_t;
begin
  n := 0;
  for s : slot_t do
    if !isundefined(cell[b][s].state) then
      if (cell[b][s].state = QUEUED | cell[b][s].state = GRANTED)
         & cell[b][s].link = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function HeadHolds(b : buffer_t; e : link_t) : boolean;
var entry : queue_entry_t;
begin
  entry := queue[b][e];
  if entry.length = 0 then return true; end;
  if isundefined(cell[b][entry.head].state) then return false; end;
  return (cell[b][entry.head].state = QUEUED | cell[b][entry.head].state = GRANTED)
         & cell[b][entry.head].link = e
         & cell[b][entry.head].queue = entry.head_queue;
end;

function Unmatched(b : buffer_t) : boolean;
begin
  return isundefined(matched[b].slot);
end;

function LinkFree(e : link_t) : boolean;
begin
  for b : buffer_t do
    if !isundefined(matched[b].link) then
      if matched[b].link = e then return false; end;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Matcher steps
-- ============================================================================

procedure Request();
var entry : queue_entry_t;
begin
  for b : buffer_t do
    for e : link_t do
      entry := queue[b][e];
      if entry.length = 0 then
        request[b][e] := false;
      else
        if entry.head_queue != cell[b][entry.head].queue then
          error "head queue differs from the head cell";
        end;
        request[b][e] := outstanding[e][entry.head_queue] < QUEUE_CAP
                         & Total(e) < BUFFER_SIZE;
      end;
    end;
  end;
end;

function GrantLegal(pick : 0..PICKS - 1) : boolean;
var choice : 0..8;
begin
  for e : link_t do
    choice := Digit(pick, e, BUFFERS + 1);
    if !LinkFree(e) then
      if choice != NO_BUFFER then return false; end;
    elsif choice = NO_BUFFER then
      if exists b : buffer_t do Unmatched(b) & request[b][e] end then
        return false;
      end;
    else
      if !(Unmatched(choice) & request[choice][e]) then return false; end;
    end;
  end;
  return true;
end;

procedure Grant(pick : 0..PICKS - 1);
var choice : 0..8;
begin
  for e : link_t do
    choice := Digit(pick, e, BUFFERS + 1);
    if choice = NO_BUFFER then
      undefine granted[e];
    else
      granted[e] := choice;
    end;
  end;
end;

function AcceptLegal(pick : 0..PICKS - 1) : boolean;
var choice : 0..8;
begin
  for b : buffer_t do
    choice := Digit(pick, b, LINKS + 1);
    if choice = NO_LINK then
      if exists e : link_t do
        !isundefined(granted[e]) & granted[e] = b
      end then
        return false;
      end;
    else
      if isundefined(granted[choice]) then return false; end;
      if granted[choice] != b then return false; end;
    end;
  end;
  return true;
end;

procedure Accept(pick : 0..PICKS - 1);
var
  choice : 0..8;
  entry  : queue_entry_t;
begin
  for b : buffer_t do
    choice := Digit(pick, b, LINKS + 1);
    if choice != NO_LINK then
      entry := queue[b][choice];
      if cell[b][entry.head].state != QUEUED then
        error "slot granted twice";
      end;
      cell[b][entry.head].state := GRANTED;
      matched[b].slot := entry.head;
      matched[b].link := choice;
      matched[b].queue := entry.head_queue;
    end;
  end;
  undefine granted;
end;

-- ============================================================================
-- Queue manager steps
-- ============================================================================

procedure DescriptorRead(b : buffer_t);
var word : descriptor_t;
begin
  if isundefined(dequeue[b].slot) then return; end;
  if queue[b][dequeue[b].link].head != dequeue[b].slot then
    error "dequeue of a cell that is not at the head";
  end;
  word := descriptor[b][dequeue[b].slot];
  if isundefined(word.next) then
    undefine dequeue[b].next;
    undefine dequeue[b].next_queue;
  else
    dequeue[b].next := word.next;
    dequeue[b].next_queue := word.queue;
  end;
end;

-- The send count is returned so that a report in the same cycle adds it.
procedure Update(b : buffer_t; var sent : array [link_t] of array [queue_t] of 0..BUFFERS);
var
  entry : queue_entry_t;
  grant : dequeue_t;
begin
  grant := dequeue[b];
  if isundefined(grant.slot) then return; end;

  if cell[b][grant.slot].state != GRANTED then
    error "slot sent twice";
  end;
  if !isundefined(reading[b]) then
    error "read port busy with the previous cell";
  end;
  cell[b][grant.slot].state := READING;
  reading[b] := grant.slot;

  entry := queue[b][grant.link];
  entry.length := entry.length - 1;
  if entry.length = 0 then
    undefine entry.head;
    undefine entry.tail;
    undefine entry.head_queue;
  else
    if isundefined(grant.next) then
      error "head taken from a stale descriptor read";
    end;
    entry.head := grant.next;
    entry.head_queue := grant.next_queue;
  end;
  queue[b][grant.link] := entry;

  sent[grant.link][grant.queue] := sent[grant.link][grant.queue] + 1;
  undefine dequeue[b];
end;

procedure Enqueue(b : buffer_t);
var
  cell_in : selected_t;
  entry   : queue_entry_t;
begin
  cell_in := waiting[b];
  if isundefined(cell_in.slot) then return; end;

  entry := queue[b][cell_in.link];
  if entry.length = 0 then
    entry.head := cell_in.slot;
    entry.head_queue := cell_in.queue;
  else
    descriptor[b][entry.tail].next := cell_in.slot;
    descriptor[b][entry.tail].queue := cell_in.queue;
  end;
  entry.tail := cell_in.slot;
  entry.length := entry.length + 1;
  queue[b][cell_in.link] := entry;

  cell[b][cell_in.slot].state := QUEUED;
  undefine waiting[b];
end;

procedure Free(b : buffer_t);
begin
  if isundefined(reading[b]) then return; end;
  if cell[b][reading[b]].state != READING then
    error "slot freed twice";
  end;
  undefine cell[b][reading[b]];
  undefine descriptor[b][reading[b]];
  undefine reading[b];
end;

-- ============================================================================
-- Link selector and credit tracker events
-- ============================================================================

-- Only buffer 0 has every slot, which is enough for a queue of two cells.
function FirstFree(b : buffer_t) : 0..SLOTS;
begin
  for s : slot_t do
    if (b = 0 | s < OTHER_SLOTS) & isundefined(cell[b][s].state) then
      return s;
    end;
  end;
  return SLOTS;
end;

function ChargeLegal(charge : 0..CHARGES) : boolean;
var b : buffer_t;
begin
  if charge = CHARGES then return true; end;
  b := charge / (LINKS * QUEUES);
  return isundefined(waiting[b].slot) & FirstFree(b) < SLOTS;
end;

procedure Charge(charge : 0..CHARGES);
var
  b : buffer_t;
  e : link_t;
  q : queue_t;
  s : slot_t;
begin
  if charge = CHARGES then return; end;
  b := charge / (LINKS * QUEUES);
  e := (charge / QUEUES) % LINKS;
  q := charge % QUEUES;
  s := FirstFree(b);

  cell[b][s].state := WAITING;
  cell[b][s].link := e;
  cell[b][s].queue := q;
  undefine descriptor[b][s];
  waiting[b].slot := s;
  waiting[b].link := e;
  waiting[b].queue := q;
  committed[e] := committed[e] + 1;
end;

function ReportValue(report : 0..REPORTS; q : queue_t) : 0..QUEUE_CAP;
begin
  return Digit(report % VALUES, q, QUEUE_CAP + 1);
end;

-- A report never names fewer cells than are still in flight or queued
-- downstream, which the link model checks for the window rule.
function ReportLegal(report : 0..REPORTS) : boolean;
var e : link_t;
begin
  if report = REPORTS then return true; end;
  e := report / VALUES;
  for q : queue_t do
    if ReportValue(report, q) < downstream[e][q] then return false; end;
  end;
  return true;
end;

-- Downstream queues drain in the last cycle of the cell time only.
function DrainLegal(drain : 0..DRAINS - 1) : boolean;
begin
  for e : link_t do
    for q : queue_t do
      if ((drain >> (e * QUEUES + q)) & 1) = 1 & downstream[e][q] = 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
  assert "phases overlap"
    READ_PHASE + BUFFERS <= UPDATE_PHASE | READ_PHASE > UPDATE_PHASE;
  assert "update meets an enqueue write"
    UPDATE_PHASE < ENQUEUE_PHASE | UPDATE_PHASE >= ENQUEUE_PHASE + BUFFERS;
  assert "choice encoding too small"
    Power(BUFFERS + 1, LINKS) <= PICKS & Power(LINKS + 1, BUFFERS) <= PICKS;
  assert "matcher runs past the cell time"
    REQUEST_PHASE + 4 < PHASES;
  assert "free is not the last action"
    READ_PHASE + BUFFERS <= FREE_PHASE & UPDATE_PHASE < FREE_PHASE
    & REQUEST_PHASE + 4 < FREE_PHASE & ENQUEUE_PHASE + BUFFERS <= FREE_PHASE;
  assert "update in the matcher window"
    UPDATE_PHASE < REQUEST_PHASE | UPDATE_PHASE > REQUEST_PHASE + 4;

  phase := READ_PHASE;
  undefine cell;
  undefine descriptor;
  for b : buffer_t do
    for e : link_t do
      queue[b][e].length := 0;
      undefine queue[b][e].head;
      undefine queue[b][e].tail;
      undefine queue[b][e].head_queue;
    end;
  end;
  undefine waiting;
  undefine reading;

  undefine request;
  undefine granted;
  undefine matched;
  undefine dequeue;

  for e : link_t do
    for q : queue_t do
      outstanding[e][q] := 0;
      downstream[e][q] := 0;
    end;
    committed[e] := 0;
  end;
end;

-- ============================================================================
-- Cycles with an action
-- ============================================================================

-- A cycle without an action is merged into the cycle before it, so its
-- charge, report or drain takes effect after that cycle's action.
function Active(p : phase_t) : boolean;
begin
  return (p >= READ_PHASE & p < READ_PHASE + BUFFERS)
         | p = UPDATE_PHASE
         | (p >= REQUEST_PHASE & p <= REQUEST_PHASE + 4)
         | (p >= ENQUEUE_PHASE & p < ENQUEUE_PHASE + BUFFERS)
         | p = FREE_PHASE;
end;

function Next(p : phase_t) : phase_t;
var n : phase_t;
begin
  n := (p + 1) % PHASES;
  while !Active(n) do n := (n + 1) % PHASES; end;
  return n;
end;

-- ============================================================================
-- Cycle
-- ============================================================================

procedure Cycle(charge : 0..CHARGES; report : 0..REPORTS; drain : 0..DRAINS - 1;
                pick : 0..PICKS - 1);
var
  sent   : array [link_t] of array [queue_t] of 0..BUFFERS;
  before : count_t;
  fresh  : count_t;
  e      : link_t;
begin
  -- matcher
  if phase = REQUEST_PHASE then
    Request();
  elsif phase = REQUEST_PHASE + 1 | phase = REQUEST_PHASE + 3 then
    Grant(pick);
  elsif phase = REQUEST_PHASE + 2 | phase = REQUEST_PHASE + 4 then
    Accept(pick);
    if phase = REQUEST_PHASE + 4 then undefine request; end;
  end;

  -- dequeue reads and updates
  for b : buffer_t do
    if phase = READ_PHASE + b then DescriptorRead(b); end;
  end;
  for l : link_t do
    for q : queue_t do sent[l][q] := 0; end;
  end;
  if phase = UPDATE_PHASE then
    for b : buffer_t do Update(b, sent); end;
  end;

  -- enqueue writes and frees
  for b : buffer_t do
    if phase = ENQUEUE_PHASE + b then Enqueue(b); end;
  end;
  if phase = FREE_PHASE then
    for b : buffer_t do Free(b); end;
  end;

  -- charge, send and report of one cycle all take effect
  Charge(charge);
  for l : link_t do
    for q : queue_t do
      if report != REPORTS & l = report / VALUES then
        before := outstanding[l][q];
        fresh := ReportValue(report, q);
        if REPORT_LOWERS_ONLY & fresh > before then fresh := before; end;
        if REPORT_KEEPS_SEND then
          outstanding[l][q] := fresh + sent[l][q];
        else
          outstanding[l][q] := fresh;
        end;
      else
        outstanding[l][q] := outstanding[l][q] + sent[l][q];
      end;
      downstream[l][q] := downstream[l][q] + sent[l][q];
    end;
  end;
  if report != REPORTS then
    e := report / VALUES;
    committed[e] := Queued(e) + Total(e);
  end;

  -- next cycle with an action
  if phase = FREE_PHASE then
    for l : link_t do
      for q : queue_t do
        if ((drain >> (l * QUEUES + q)) & 1) = 1 then
          downstream[l][q] := downstream[l][q] - 1;
        end;
      end;
    end;
    for b : buffer_t do
      if !isundefined(dequeue[b].slot) then
        error "dequeue not applied within the cell time";
      end;
    end;
    dequeue := matched;
    undefine matched;
  end;
  phase := Next(phase);
end;

function Legal(charge : 0..CHARGES; report : 0..REPORTS;
               pick : 0..PICKS - 1) : boolean;
begin
  if !(ChargeLegal(charge) & ReportLegal(report)) then
    return false;
  end;
  if phase = REQUEST_PHASE + 1 | phase = REQUEST_PHASE + 3 then
    return GrantLegal(pick);
  end;
  return AcceptLegal(pick);
end;

-- Outside the update cycle one event a cycle covers every order, since a
-- charge and a report of different cycles commute.
function EventCharge(event : 0..EVENTS) : 0..CHARGES;
begin
  if event < CHARGES then return event; end;
  return CHARGES;
end;

function EventReport(event : 0..EVENTS) : 0..REPORTS;
begin
  if event >= CHARGES & event < EVENTS then return event - CHARGES; end;
  return REPORTS;
end;

function EventLegal(event : 0..EVENTS) : boolean;
begin
  return ChargeLegal(EventCharge(event)) & ReportLegal(EventReport(event));
end;

ruleset event : 0..EVENTS do
  rule "cycle"
    phase != UPDATE_PHASE & phase != FREE_PHASE
    & (phase <= REQUEST_PHASE | phase > REQUEST_PHASE + 4)
    & EventLegal(event)
  ==>
  begin
    Cycle(EventCharge(event), EventReport(event), 0, 0);
  end;
end;

ruleset charge : 0..CHARGES; report : 0..REPORTS do
  rule "update cycle"
    phase = UPDATE_PHASE & ChargeLegal(charge) & ReportLegal(report)
  ==>
  begin
    Cycle(charge, report, 0, 0);
  end;
end;

ruleset event : 0..EVENTS; pick : 0..PICKS - 1 do
  rule "matcher cycle"
    phase > REQUEST_PHASE & phase <= REQUEST_PHASE + 4
    & EventLegal(event) & Legal(EventCharge(event), EventReport(event), pick)
  ==>
  begin
    Cycle(EventCharge(event), EventReport(event), 0, pick);
  end;
end;

ruleset event : 0..EVENTS; drain : 0..DRAINS - 1 do
  rule "last cycle"
    phase = FREE_PHASE & DrainLegal(drain) & EventLegal(event)
  ==>
  begin
    Cycle(EventCharge(event), EventReport(event), drain, 0);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "outstanding within cap"
  forall e : link_t do forall q : queue_t do
    outstanding[e][q] <= QUEUE_CAP
  end end;

invariant "outstanding within buffer size"
  forall e : link_t do Total(e) <= BUFFER_SIZE end;

invariant "count covers cells sent"
  forall e : link_t do forall q : queue_t do
    downstream[e][q] <= outstanding[e][q]
  end end;

invariant "committed equals queued and outstanding"
  forall e : link_t do committed[e] = Queued(e) + Total(e) end;

invariant "queue table matches its cells"
  forall b : buffer_t do forall e : link_t do
    queue[b][e].length = Linked(b, e) & HeadHolds(b, e)
  end end;
