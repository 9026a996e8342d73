-- ----------------------------------------------------------------------------
-- credit_link.m  Credit flow control of one egress link
-- ----------------------------------------------------------------------------

const
  QUEUES             : 2;
  QUEUE_CAP          : 4;
  BUFFER_SIZE        : 6;
  FORWARD_DELAY      : 2;
  RETURN_DELAY       : 2;
  REPORT_PERIOD      : 4;
  WINDOW             : 3;
  WINDOW_RULE        : true;
  REPORT_LOWERS_ONLY : true;
  RESET_QUIET        : true;
  FLAG_ONLY_ENABLED  : true;
  CIRCUIT_TRAFFIC    : false;
  COUNT_CHECK        : true;

  NO_QUEUE           : QUEUES;
  DRAIN_CHOICES      : 1 << QUEUES;
  SEQUENCE_SPAN      : 4;

-- ============================================================================
-- Types
-- ============================================================================

type
  queue_t    : 0..QUEUES - 1;
  offer_t    : 0..QUEUES;
  count_t    : 0..QUEUE_CAP;
  tracked_t  : 0..2 * QUEUE_CAP + WINDOW;
  sequence_t : 0..SEQUENCE_SPAN - 1;
  far_end_t  : enum { SWITCH_ELEMENT, TRAFFIC_MANAGER };

  cell_t : record
    queue    : queue_t;
    sequence : sequence_t;
  end;

  report_t : record
    occupancy : array [queue_t] of count_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  far_end       : far_end_t;
  report_timer  : 0..REPORT_PERIOD - 1;

  -- upstream egress link
  credit_enable : boolean;
  no_credit     : boolean;
  quiet         : 0..WINDOW;
  outstanding   : array [queue_t] of tracked_t;
  since_report  : array [queue_t] of count_t;
  history       : array [1..WINDOW] of queue_t;
  head          : cell_t;
  next_sequence : sequence_t;

  -- link in flight
  forward       : array [1..FORWARD_DELAY] of cell_t;
  backward      : array [1..RETURN_DELAY] of report_t;

  -- downstream buffer
  occupancy     : array [queue_t] of count_t;
  expected      : sequence_t;

-- ============================================================================
-- Counts
-- ============================================================================

function Recent(q : queue_t) : tracked_t;
var n : tracked_t;
begin
  n := 0;
  for i : 1..WINDOW do
    if !isundefined(history[i]) then
      if history[i] = q then n := n + 1; end;
    end;
  end;
  return n;
end;

function Tracked() : 0..QUEUES * (2 * QUEUE_CAP + WINDOW);
var n : 0..QUEUES * (2 * QUEUE_CAP + WINDOW);
begin
  n := 0;
  for q : queue_t do n := n + outstanding[q]; end;
  return n;
end;

function Stored() : 0..QUEUES * QUEUE_CAP;
var n : 0..QUEUES * QUEUE_CAP;
begin
  n := 0;
  for q : queue_t do n := n + occupancy[q]; end;
  return n;
end;

function InFlight(q : queue_t) : 0..FORWARD_DELAY;
var n : 0..FORWARD_DELAY;
begin
  n := 0;
  for i : 1..FORWARD_DELAY do
    if !isundefined(forward[i].queue) then
      if forward[i].queue = q then n := n + 1; end;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Upstream rules
-- ============================================================================

function Sendable() : boolean;
begin
  if isundefined(head.queue) then return false; end;

  -- a disabled link is never held, whatever its no-credit flag
  if !credit_enable then
    return FLAG_ONLY_ENABLED | !no_credit;
  end;

  if no_credit then return false; end;
  return outstanding[head.queue] < QUEUE_CAP & Tracked() < BUFFER_SIZE;
end;

procedure UseReport(report : report_t);
var fresh : tracked_t;
begin
  for q : queue_t do
    if WINDOW_RULE then
      fresh := report.occupancy[q] + Recent(q);
    else
      fresh := report.occupancy[q] + since_report[q];
      since_report[q] := 0;
    end;
    if REPORT_LOWERS_ONLY & !no_credit & fresh > outstanding[q] then
      fresh := outstanding[q];
    end;
    outstanding[q] := fresh;
  end;
  no_credit := false;
  quiet := 0;
end;

procedure ResetUpstream();
begin
  credit_enable := true;
  no_credit := true;
  quiet := WINDOW;
  for q : queue_t do
    outstanding[q] := 0;
    if WINDOW_RULE then undefine since_report[q]; else since_report[q] := 0; end;
  end;
  undefine history;
end;

-- ============================================================================
-- Downstream rules
-- ============================================================================

procedure Arrive(cell : cell_t);
begin
  if cell.sequence != expected then
    error "cell out of order";
  end;
  expected := (expected + 1) % SEQUENCE_SPAN;

  -- the arriving cell takes its slot before a departing cell frees one
  if far_end = SWITCH_ELEMENT then
    if occupancy[cell.queue] = QUEUE_CAP then
      error "downstream queue overflow";
    end;
    if Stored() = BUFFER_SIZE then
      error "downstream buffer overflow";
    end;
  end;
end;

procedure Downstream(arrival : cell_t; drain : 0..DRAIN_CHOICES - 1);
begin
  if far_end = TRAFFIC_MANAGER then
    if !isundefined(arrival.queue) then Arrive(arrival); end;
    return;
  end;

  if !isundefined(arrival.queue) then Arrive(arrival); end;

  for q : queue_t do
    if ((drain >> q) & 1) = 1 then occupancy[q] := occupancy[q] - 1; end;
  end;
  if !isundefined(arrival.queue) then
    occupancy[arrival.queue] := occupancy[arrival.queue] + 1;
  end;
end;

-- ============================================================================
-- Choices of one cell time
-- ============================================================================

function Choice(offer : offer_t; drain : 0..DRAIN_CHOICES - 1; reset : boolean) : boolean;
begin
  -- new cells only behind an empty head
  if !isundefined(head.queue) & offer != NO_QUEUE then return false; end;

  -- only cells present at the start of the cell time leave
  for q : queue_t do
    if ((drain >> q) & 1) = 1 then
      if far_end = TRAFFIC_MANAGER then return false; end;
      if occupancy[q] = 0 then return false; end;
    end;
  end;

  if CIRCUIT_TRAFFIC then
    if reset then return false; end;
    if isundefined(head.queue) & offer != 0 then return false; end;
    for q : queue_t do
      if (((drain >> q) & 1) = 1) != (occupancy[q] > 0) then return false; end;
    end;
  end;

  return true;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset end_kind : far_end_t do
  startstate "power-up"
    if CIRCUIT_TRAFFIC & end_kind = TRAFFIC_MANAGER then
      far_end := SWITCH_ELEMENT;
    else
      far_end := end_kind;
    end;
    report_timer := 0;

    ResetUpstream();
    if far_end = TRAFFIC_MANAGER then credit_enable := false; end;
    undefine head;
    next_sequence := 0;

    undefine forward;
    undefine backward;

    if far_end = SWITCH_ELEMENT then
      for q : queue_t do occupancy[q] := 0; end;
    else
      undefine occupancy;
    end;
    expected := 0;
  end;
end;

-- ============================================================================
-- Cell time
-- ============================================================================

ruleset offer : offer_t; drain : 0..DRAIN_CHOICES - 1; reset : boolean do
  rule "cell time"
    Choice(offer, drain, reset)
  ==>
  var
    arrival : cell_t;
    report  : report_t;
    sent    : cell_t;
    step    : 0..8;
  begin
    -- report use
    report := backward[RETURN_DELAY];
    if !isundefined(report.occupancy[0]) then
      if far_end = TRAFFIC_MANAGER then
        error "report from a far end that sends none";
      end;
      if !reset & credit_enable & (!no_credit | !RESET_QUIET | quiet = 0) then
        UseReport(report);
      end;
    end;

    -- offer and send
    if offer != NO_QUEUE then
      head.queue := offer;
      head.sequence := next_sequence;
      next_sequence := (next_sequence + 1) % SEQUENCE_SPAN;
    end;
    undefine sent;
    if reset then
      ResetUpstream();

      -- the waiting cell is dropped with its queue and never numbered
      if !isundefined(head.queue) then
        next_sequence := head.sequence;
        undefine head;
      end;
    elsif Sendable() then
      sent := head;
      undefine head;
      if credit_enable then
        outstanding[sent.queue] := outstanding[sent.queue] + 1;
        if !WINDOW_RULE then
          since_report[sent.queue] := since_report[sent.queue] + 1;
        end;
      end;
    end;
    if !reset then
      if quiet > 0 & no_credit then quiet := quiet - 1; end;
      step := WINDOW;
      while step > 1 do
        if isundefined(history[step - 1]) then
          undefine history[step];
        else
          history[step] := history[step - 1];
        end;
        step := step - 1;
      end;
      if credit_enable & !isundefined(sent.queue) then
        history[1] := sent.queue;
      else
        undefine history[1];
      end;
    end;

    -- forward link
    arrival := forward[FORWARD_DELAY];
    step := FORWARD_DELAY;
    while step > 1 do forward[step] := forward[step - 1]; step := step - 1; end;
    forward[1] := sent;

    -- downstream queues
    Downstream(arrival, drain);

    -- occupancy snapshot and return link
    step := RETURN_DELAY;
    while step > 1 do backward[step] := backward[step - 1]; step := step - 1; end;
    if report_timer = 0 & far_end = SWITCH_ELEMENT then
      backward[1].occupancy := occupancy;
    else
      undefine backward[1];
    end;
    report_timer := (report_timer + 1) % REPORT_PERIOD;
  end;
end;

-- ============================================================================
-- Software
-- ============================================================================

-- A clk-domain reset returns credit enable to its reset value, so software
-- clears it again for a link whose far end never reports.
rule "software clears credit enable"
  far_end = TRAFFIC_MANAGER & credit_enable
==>
begin
  credit_enable := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "outstanding within cap"
  forall q : queue_t do outstanding[q] <= QUEUE_CAP end;

invariant "count covers downstream"
  COUNT_CHECK & far_end = SWITCH_ELEMENT & credit_enable & !no_credit
  -> forall q : queue_t do outstanding[q] >= occupancy[q] + InFlight(q) end;

invariant "disabled link never charged"
  !credit_enable -> forall q : queue_t do outstanding[q] = 0 end;

invariant "disabled link never held"
  !credit_enable & !isundefined(head.queue) -> Sendable();

invariant "circuit traffic at full rate"
  CIRCUIT_TRAFFIC & !no_credit -> isundefined(head.queue);

liveness "waiting cell is sent"
  isundefined(head.queue);
