-- Transmit decision pipeline

-- Queue 1 is express, queue 0 preemptable. One cycle carries one octet, but
-- one data cycle stands for 30 octets, so the 60-octet permit thresholds are
-- 2 data cycles. Preamble and SMD take HEADER cycles, FCS and mCRC CHECK
-- cycles and the gap between packets IPG cycles, scaled down from 8, 4 and 12.
const
  HEADER : 2;
  CHECK : 1;
  IPG : 2;
  MIN_FRAG : 2;
  MIN_REM : 2;
  EXPRESS_LENGTH : 2;
  LMAX : 5;
  MAXP : 2;
  MAXE : 2;
  HEAD_GAP : 2;

  -- Compute the permit from the counters after this cycle's octet.
  NEXT_STATE_PERMIT : true;

  -- Bound the express wait by the longest fragment that can't be cut, and
  -- allow a preemptable start in the first two cycles of a hold. Both bounds
  -- are tight: one cycle less fails.
  EXPRESS_WAIT_MAX : HEADER + MIN_FRAG + MIN_REM - 1 + CHECK + IPG;
  HOLD_LAG : 2;

type
  Queue : 0..1;
  LenT : 2..LMAX;
  DataT : 0..LMAX;
  ChoiceT : 0..4;
  PendP : 0..MAXP;
  PendE : 0..MAXE;
  SlotT : 0..MAXP-1;
  PhaseCount : 0..IPG;
  GapT : 0..HEAD_GAP;
  WaitT : 0..EXPRESS_WAIT_MAX + 1;
  AgeT : 0..HOLD_LAG + 1;

  Decision : enum { D_IDLE, D_CONTINUE, D_PREEMPT, D_START_EXPRESS, D_START_PRE, D_RESUME };
  Phase : enum { M_IDLE, M_HEADER, M_DATA, M_CHECK };
  Kind : enum { K_EXPRESS, K_START, K_CONTINUATION };

var
  -- Gate engine registers, driven by the environment
  gate : array [Queue] of boolean;
  hold : boolean;

  -- Head frame of each queue, as the descriptor side shows it
  pre_pending : PendP;
  pre_lengths : array [SlotT] of LenT;
  express_pending : PendE;
  gap : array [Queue] of GapT;
  started : array [Queue] of boolean;

  -- Eligibility and decision registers
  elig : array [Queue] of boolean;
  decision : Decision;

  -- MAC merge registers
  phase : Phase;
  count : PhaseCount;
  kind : Kind;
  current : Queue;
  pre_remaining : DataT;
  express_remaining : DataT;
  fragment_sent : DataT;
  remainder : boolean;

  -- Receiver and bounds, kept beside the design
  rx_data : DataT;
  rx_fragment : DataT;
  rx_fragmented : boolean;
  rx_length : LenT;
  express_wait : WaitT;
  hold_age : AgeT;

function head_valid(q : Queue) : boolean;
begin
  if q = 0 then
    return pre_pending > 0 & gap[0] = 0;
  end;
  return express_pending > 0 & gap[1] = 0;
end;

function permit(sent : DataT; left : DataT) : boolean;
begin
  return sent >= MIN_FRAG & left >= MIN_REM;
end;

function queued_length(choice : ChoiceT) : LenT;
begin
  switch choice
  case 1: return 2;
  case 2: return 3;
  case 3: return 4;
  else return LMAX;
  end;
end;

procedure pop_pre();
begin
  for i : 0..MAXP-2 do
    if i + 1 < pre_pending then
      pre_lengths[i] := pre_lengths[i + 1];
    end;
  end;
  undefine pre_lengths[pre_pending - 1];
  pre_pending := pre_pending - 1;
end;

procedure enter_idle();
begin
  phase := M_IDLE;
  count := 0;
  undefine kind;
  undefine current;
  undefine fragment_sent;
end;

procedure frame_done(q : Queue);
begin
  started[q] := false;
  gap[q] := HEAD_GAP;
  if q = 0 then
    assert rx_data = rx_length "reassembled frame length differs from the frame sent";
    if rx_fragmented then
      assert rx_fragment >= MIN_REM "final fragment shorter than the permit";
    end;
    undefine rx_data;
    undefine rx_fragment;
    undefine rx_length;
    rx_fragmented := false;
    pop_pre();
  else
    express_pending := express_pending - 1;
  end;
end;

procedure start_packet(q : Queue; k : Kind);
begin
  if phase != M_IDLE then
    error "packet started while another is on the wire";
  end;
  assert count >= IPG "packet started inside the IPG";
  if k != K_CONTINUATION then
    assert head_valid(q) & !started[q] "frame started without a fresh head";
    started[q] := true;
    if q = 0 then
      pre_remaining := pre_lengths[0];
      rx_length := pre_lengths[0];
      rx_data := 0;
    else
      express_remaining := EXPRESS_LENGTH;
    end;
  else
    assert remainder "continuation without a preempted frame";
    remainder := false;
    rx_fragmented := true;
  end;
  if q = 0 then
    rx_fragment := 0;
  end;
  phase := M_HEADER;
  kind := k;
  current := q;
  fragment_sent := 0;
  count := HEADER - 1;
end;

-- Apply the decision register to the MAC merge for one octet
procedure mac_step();
begin
  switch decision
  case D_START_EXPRESS:
    start_packet(1, K_EXPRESS);
  case D_START_PRE:
    assert hold_age <= HOLD_LAG "preemptable frame started under hold";
    start_packet(0, K_START);
  case D_RESUME:
    assert hold_age <= HOLD_LAG "continuation started under hold";
    start_packet(0, K_CONTINUATION);
  case D_PREEMPT:
    assert phase = M_DATA & kind != K_EXPRESS "preemption outside a preemptable fragment";
    assert permit(fragment_sent, pre_remaining) "preemption outside the permit";
    assert rx_fragment >= MIN_FRAG "fragment shorter than the permit";
    remainder := true;
    phase := M_CHECK;
    count := CHECK - 1;
    if count = 0 then
      enter_idle();
    end;
  case D_CONTINUE:
    switch phase
    case M_HEADER:
      count := count - 1;
      if count = 0 then
        phase := M_DATA;
        undefine count;
      end;
    case M_DATA:
      fragment_sent := fragment_sent + 1;
      if current = 0 then
        pre_remaining := pre_remaining - 1;
        rx_data := rx_data + 1;
        rx_fragment := rx_fragment + 1;
      else
        express_remaining := express_remaining - 1;
      end;
      if current = 0 & pre_remaining = 0 | current = 1 & express_remaining = 0 then
        if current = 0 then
          undefine pre_remaining;
        else
          undefine express_remaining;
        end;
        frame_done(current);
        phase := M_CHECK;
        count := CHECK;
      end;
    case M_CHECK:
      count := count - 1;
      if count = 0 then
        enter_idle();
      end;
    case M_IDLE:
      error "continue decided with nothing on the wire";
    end;
  case D_IDLE:
    if phase != M_IDLE then
      error "idle decided during a packet";
    end;
    if count < IPG then
      count := count + 1;
    end;
  end;
end;

startstate
begin
  for q : Queue do
    gate[q] := true;
    gap[q] := 0;
    started[q] := false;
    elig[q] := false;
  end;
  hold := false;
  pre_pending := 0;
  undefine pre_lengths;
  express_pending := 0;
  decision := D_IDLE;
  phase := M_IDLE;
  count := IPG;
  undefine kind;
  undefine current;
  undefine pre_remaining;
  undefine express_remaining;
  undefine fragment_sent;
  remainder := false;
  undefine rx_data;
  undefine rx_fragment;
  rx_fragmented := false;
  undefine rx_length;
  express_wait := 0;
  hold_age := 0;
end;

ruleset next_gate0 : boolean; next_gate1 : boolean; next_hold : boolean;
        arrive_pre : ChoiceT; arrive_express : boolean do
rule "clock"
  (arrive_pre = 0 | pre_pending < MAXP) & (!arrive_express | express_pending < MAXE)
==>
var
  sent_before : DataT;
  left_before : DataT;
  data_before : boolean;
  busy : array [Queue] of boolean;
  visible_elig : array [Queue] of boolean;
  visible_gate : array [Queue] of boolean;
  visible_hold : boolean;
  may_preempt : boolean;
  next_decision : Decision;
begin
  -- Sample the registers as this cycle sees them
  data_before := phase = M_DATA;
  if data_before & current = 0 then
    sent_before := fragment_sent;
    left_before := pre_remaining;
  end;
  for q : Queue do
    busy[q] := started[q] | (q = 0 & remainder);
    visible_elig[q] := elig[q];
    visible_gate[q] := gate[q];
  end;
  visible_hold := hold;

  -- Track how long an eligible express frame waits
  if visible_elig[1] & decision != D_START_EXPRESS then
    express_wait := express_wait + 1;
  else
    express_wait := 0;
  end;
  assert express_wait <= EXPRESS_WAIT_MAX "express frame waited beyond the permit";
  if visible_hold then
    if hold_age <= HOLD_LAG then
      hold_age := hold_age + 1;
    end;
  else
    hold_age := 0;
  end;

  mac_step();

  -- Decide the next octet from registered eligibility and the MAC state
  next_decision := D_IDLE;
  switch phase
  case M_HEADER, M_CHECK:
    next_decision := D_CONTINUE;
  case M_DATA:
    next_decision := D_CONTINUE;
    if kind != K_EXPRESS then
      if NEXT_STATE_PERMIT then
        may_preempt := permit(fragment_sent, pre_remaining);
      else
        may_preempt := data_before & current = 0 & permit(sent_before, left_before);
      end;
      if may_preempt & (visible_elig[1] | visible_hold) then
        next_decision := D_PREEMPT;
      end;
    end;
  case M_IDLE:
    if count >= IPG then
      if visible_elig[1] then
        next_decision := D_START_EXPRESS;
      elsif remainder then
        if !visible_hold then
          next_decision := D_RESUME;
        end;
      elsif visible_elig[0] then
        next_decision := D_START_PRE;
      end;
    end;
  end;
  decision := next_decision;

  -- Register eligibility from the head, gate and hold registers
  for q : Queue do
    elig[q] := head_valid(q) & visible_gate[q] & !busy[q];
  end;
  elig[0] := elig[0] & !visible_hold;

  -- Refresh the heads after frame_done
  for q : Queue do
    if gap[q] > 0 & !(started[q]) then
      gap[q] := gap[q] - 1;
    end;
  end;

  -- Take the environment's next gate states, hold and arrivals
  gate[0] := next_gate0;
  gate[1] := next_gate1;
  hold := next_hold;
  if arrive_pre != 0 then
    pre_lengths[pre_pending] := queued_length(arrive_pre);
    pre_pending := pre_pending + 1;
  end;
  if arrive_express then
    express_pending := express_pending + 1;
  end;
end;
end;

invariant "one preemptable frame open at a time"
  !(remainder & phase != M_IDLE & current = 0);

liveness "every queued frame is sent"
  pre_pending = 0 & express_pending = 0 & phase = M_IDLE & !remainder;
