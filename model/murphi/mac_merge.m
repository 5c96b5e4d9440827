-- MAC merge fragment protocol

-- One abstract data unit stands for 30 octets, so the 60-octet permit
-- thresholds become 2 units. Queued frames take one of four lengths: 2 (too
-- short to cut), 4 (one cut exactly at both limits), 5 (cuts at 2 or 3) and
-- LMAX (five cuts, so the fragment count wraps).
const
  MIN_FRAG : 2;
  MIN_REM : 2;
  LMAX : 12;
  MAXE : 2;
  MAXP : 2;

type
  Count4 : 0..3;
  LenT : MIN_FRAG..LMAX;
  UnitT : 0..LMAX;
  ECountT : 0..MAXE;
  PCountT : 0..MAXP;
  SlotT : 0..MAXP-1;
  ChoiceT : 0..3;
  WaitT : 0..LMAX;

  MsgKind : enum { M_EXPRESS, M_START, M_CONT, M_DATA, M_END };
  CheckKind : enum { C_MCRC, C_FCS };

  Msg : record
    kind : MsgKind;
    id : Count4;
    frame_count : Count4;
    fragment_count : Count4;
    offset : UnitT;
    check : CheckKind;
  end;

  TxPhase : enum { TX_IDLE, TX_FRAGMENT };
  RxPhase : enum { RX_IDLE, RX_FRAGMENT, RX_PREEMPTED };

var
  -- Wire, one message at a time
  wire_full : boolean;
  wire : Msg;

  -- Transmit side
  express_waiting : ECountT;
  express_next : Count4;
  pre_waiting : PCountT;
  pre_lengths : array [SlotT] of LenT;
  pre_next : Count4;
  hold : boolean;
  tx_phase : TxPhase;
  remainder : boolean;
  cur_length : LenT;
  cur_sent : UnitT;
  fragment_sent : UnitT;
  frame_count : Count4;
  fragment_count : Count4;
  express_wait : WaitT;
  open_length : LenT;

  -- Receive side
  rx_phase : RxPhase;
  rx_frame_count : Count4;
  rx_fragment_next : Count4;
  rx_id : Count4;
  rx_count : UnitT;
  rx_fragment_length : UnitT;
  rx_express_next : Count4;
  rx_pre_next : Count4;
  rx_frame_count_next : Count4;

function permit() : boolean;
begin
  return fragment_sent >= MIN_FRAG & cur_length - cur_sent >= MIN_REM;
end;

function must_preempt() : boolean;
begin
  return permit() & (express_waiting > 0 | hold);
end;

procedure send(kind : MsgKind);
begin
  assert !wire_full "two messages on the wire";
  undefine wire;
  wire.kind := kind;
  wire_full := true;
end;

procedure pop_pre();
begin
  for i : 0..MAXP-2 do
    if i + 1 < pre_waiting then
      pre_lengths[i] := pre_lengths[i + 1];
    end;
  end;
  undefine pre_lengths[pre_waiting - 1];
  pre_waiting := pre_waiting - 1;
end;

procedure end_tx_fragment();
begin
  tx_phase := TX_IDLE;
  undefine fragment_sent;
  express_wait := 0;
end;

startstate
begin
  wire_full := false;
  undefine wire;
  express_waiting := 0;
  express_next := 0;
  pre_waiting := 0;
  undefine pre_lengths;
  pre_next := 0;
  hold := false;
  tx_phase := TX_IDLE;
  remainder := false;
  undefine cur_length;
  undefine cur_sent;
  undefine fragment_sent;
  frame_count := 0;
  fragment_count := 0;
  express_wait := 0;
  undefine open_length;
  rx_phase := RX_IDLE;
  undefine rx_frame_count;
  undefine rx_fragment_next;
  undefine rx_id;
  undefine rx_count;
  undefine rx_fragment_length;
  rx_express_next := 0;
  rx_pre_next := 0;
  rx_frame_count_next := 0;
end;

-- Traffic and gate list

rule "express frame queued"
  express_waiting < MAXE
==>
begin
  express_waiting := express_waiting + 1;
end;

function queued_length(choice : ChoiceT) : LenT;
begin
  switch choice
  case 0: return 2;
  case 1: return 4;
  case 2: return 5;
  else return LMAX;
  end;
end;

ruleset choice : ChoiceT do
  rule "preemptable frame queued"
    pre_waiting < MAXP
  ==>
  begin
    pre_lengths[pre_waiting] := queued_length(choice);
    pre_waiting := pre_waiting + 1;
  end;
end;

rule "hold entry"
  !hold
==>
begin
  hold := true;
end;

rule "release entry"
  hold
==>
begin
  hold := false;
end;

-- Transmitter

rule "send express frame"
  !wire_full & tx_phase = TX_IDLE & express_waiting > 0
==>
begin
  send(M_EXPRESS);
  wire.id := express_next;
  express_next := (express_next + 1) % 4;
  express_waiting := express_waiting - 1;
end;

rule "start preemptable frame"
  !wire_full & tx_phase = TX_IDLE & !remainder & !hold & pre_waiting > 0
==>
begin
  send(M_START);
  wire.frame_count := frame_count;
  cur_length := pre_lengths[0];
  open_length := pre_lengths[0];
  pop_pre();
  cur_sent := 0;
  fragment_sent := 0;
  fragment_count := 0;
  express_wait := 0;
  tx_phase := TX_FRAGMENT;
end;

rule "start continuation"
  !wire_full & tx_phase = TX_IDLE & remainder & !hold & express_waiting = 0
==>
begin
  send(M_CONT);
  wire.frame_count := frame_count;
  wire.fragment_count := fragment_count;
  fragment_count := (fragment_count + 1) % 4;
  remainder := false;
  fragment_sent := 0;
  express_wait := 0;
  tx_phase := TX_FRAGMENT;
end;

rule "send data unit"
  !wire_full & tx_phase = TX_FRAGMENT & cur_sent < cur_length & !must_preempt()
==>
begin
  send(M_DATA);
  wire.id := pre_next;
  wire.offset := cur_sent;
  cur_sent := cur_sent + 1;
  fragment_sent := fragment_sent + 1;
  if express_waiting > 0 then
    express_wait := express_wait + 1;
  end;
end;

rule "end frame with FCS"
  !wire_full & tx_phase = TX_FRAGMENT & cur_sent = cur_length
==>
begin
  send(M_END);
  wire.check := C_FCS;
  wire.id := pre_next;
  wire.offset := cur_sent;
  pre_next := (pre_next + 1) % 4;
  frame_count := (frame_count + 1) % 4;
  undefine cur_length;
  undefine cur_sent;
  end_tx_fragment();
end;

rule "preempt with mCRC"
  !wire_full & tx_phase = TX_FRAGMENT & must_preempt()
==>
begin
  send(M_END);
  wire.check := C_MCRC;
  wire.id := pre_next;
  wire.offset := cur_sent;
  remainder := true;
  end_tx_fragment();
end;

-- Receiver, reassembly as in IEEE 802.3br

procedure rx_clear();
begin
  rx_phase := RX_IDLE;
  undefine rx_frame_count;
  undefine rx_fragment_next;
  undefine rx_id;
  undefine rx_count;
  undefine rx_fragment_length;
end;

rule "receive"
  wire_full
==>
begin
  switch wire.kind
  case M_EXPRESS:
    if rx_phase = RX_FRAGMENT then
      error "express frame inside an mPacket";
    end;
    assert wire.id = rx_express_next "express frames out of order";
    rx_express_next := (rx_express_next + 1) % 4;

  case M_START:
    if rx_phase = RX_PREEMPTED then
      error "SMD-S while a preempted frame waits for its continuation";
    end;
    if rx_phase = RX_FRAGMENT then
      error "SMD-S inside an mPacket";
    end;
    assert wire.frame_count = rx_frame_count_next "frame count skipped";
    rx_phase := RX_FRAGMENT;
    rx_frame_count := wire.frame_count;
    rx_fragment_next := 0;
    rx_id := rx_pre_next;
    rx_count := 0;
    rx_fragment_length := 0;

  case M_CONT:
    if rx_phase != RX_PREEMPTED then
      error "SMD-C without a preempted frame";
    end;
    assert wire.frame_count = rx_frame_count "SMD-C frame count does not match SMD-S";
    assert wire.fragment_count = rx_fragment_next "fragment count out of sequence";
    rx_fragment_next := (rx_fragment_next + 1) % 4;
    rx_fragment_length := 0;
    rx_phase := RX_FRAGMENT;

  case M_DATA:
    if rx_phase != RX_FRAGMENT then
      error "data outside an mPacket";
    end;
    assert wire.id = rx_id "data of another frame";
    assert wire.offset = rx_count "data out of place";
    rx_count := rx_count + 1;
    rx_fragment_length := rx_fragment_length + 1;

  case M_END:
    if rx_phase != RX_FRAGMENT then
      error "check sequence outside an mPacket";
    end;
    assert wire.id = rx_id & wire.offset = rx_count "CRC does not cover the data received";
    if wire.check = C_MCRC then
      assert rx_fragment_length >= MIN_FRAG "fragment shorter than the permit";
      rx_phase := RX_PREEMPTED;
      rx_fragment_length := 0;
    else
      assert rx_count = open_length "reassembled frame differs from the frame sent";
      undefine open_length;
      if rx_fragment_next > 0 then
        assert rx_fragment_length >= MIN_REM "final fragment shorter than the permit";
      end;
      rx_pre_next := (rx_pre_next + 1) % 4;
      rx_frame_count_next := (rx_frame_count_next + 1) % 4;
      rx_clear();
    end;
  end;
  wire_full := false;
  undefine wire;
end;

-- Properties

invariant "express waits at most until the permit"
  express_wait <= MIN_FRAG + MIN_REM - 1;

invariant "at most one preemptable frame open"
  !(remainder & tx_phase = TX_FRAGMENT);

liveness "every queued frame is sent"
  express_waiting = 0 & pre_waiting = 0 & tx_phase = TX_IDLE & !remainder & !wire_full;
