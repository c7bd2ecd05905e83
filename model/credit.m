-- Credit protocol, one port and one VC

const
  MODULUS: 8;
  ALLOWANCE: 2;
  BUFFER: 2;
  FIFO_DEPTH: 2;
  WAITING_MAX: 2;
  UPSTREAM_MAX: 3;
  DOWNSTREAM_MAX: 3;

  -- Partner packets sent before its init acknowledge reach admission before the acknowledge
  ACK_AFTER_PACKETS: true;
  -- The block sends init only when every packet it dequeued for the port has been released
  DRAIN_BEFORE_INIT: true;
  -- The partner forgets its upstream total when it takes an init
  PARTNER_FORGETS_TOTAL: true;
  -- Init carries an exchange number that the acknowledge echoes
  INIT_NUMBERED: true;
  NUMBERS: 2;

type
  Total: 0..MODULUS-1;
  Number: 0..NUMBERS-1;
  Phase: enum { running, draining, outstanding };
  OutKind: enum { out_init, out_total };
  InKind: enum { in_ack, in_total };

  OutMessage: record
    kind: OutKind;
    total: Total;
  end;

  InMessage: record
    kind: InKind;
    total: Total;
    ahead: 0..UPSTREAM_MAX;
  end;

  OutFifo: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH-1] of OutMessage;
  end;

  InFifo: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH-1] of InMessage;
  end;

var
  -- core domain
  core_reset: boolean;
  phase: Phase;
  upstream_total: Total;
  upstream_changed: boolean;
  used: 0..ALLOWANCE;
  granted: Total;
  spent: Total;
  waiting: 0..WAITING_MAX;
  mac_restarted: boolean;
  exchange: Number;

  -- MAC domain and the two asynchronous FIFOs
  mac_reset: boolean;
  to_partner: OutFifo;
  from_partner: InFifo;

  -- packets in flight
  upstream: 0..UPSTREAM_MAX;
  downstream: 0..DOWNSTREAM_MAX;

  -- link partner
  sent: Total;
  credit_known: boolean;
  credit_total: Total;
  occupancy: 0..BUFFER;
  grant_total: Total;
  ack_pending: boolean;
  ack_number: Number;
  grant_pending: boolean;

  -- traffic and resets have stopped for good
  quiet: boolean;

function difference(a: Total; b: Total): Total;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function credit_available(): Total;
begin
  if phase != running then
    return 0;
  end;
  return difference(granted, spent);
end;

procedure send_to_partner(kind: OutKind; total: Total);
begin
  if !mac_reset & !core_reset then
    assert to_partner.count < FIFO_DEPTH "outbound FIFO overflow";
    to_partner.entry[to_partner.count].kind := kind;
    to_partner.entry[to_partner.count].total := total;
    to_partner.count := to_partner.count + 1;
  end;
end;

procedure send_to_block(kind: InKind; total: Total);
begin
  if !mac_reset & !core_reset then
    assert from_partner.count < FIFO_DEPTH "inbound FIFO overflow";
    from_partner.entry[from_partner.count].kind := kind;
    from_partner.entry[from_partner.count].total := total;
    if kind = in_ack then
      from_partner.entry[from_partner.count].ahead := upstream;
    end;
    from_partner.count := from_partner.count + 1;
  end;
end;

procedure drop_to_partner();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < FIFO_DEPTH then
      to_partner.entry[i] := to_partner.entry[i+1];
    end;
  end;
  to_partner.count := to_partner.count - 1;
  undefine to_partner.entry[to_partner.count];
end;

procedure drop_from_partner();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < FIFO_DEPTH then
      from_partner.entry[i] := from_partner.entry[i+1];
    end;
  end;
  from_partner.count := from_partner.count - 1;
  undefine from_partner.entry[from_partner.count];
end;

procedure clear_fifos();
begin
  undefine to_partner;
  undefine from_partner;
  to_partner.count := 0;
  from_partner.count := 0;
end;

-- Assume numbers wide enough that none is reused while an init or acknowledge carrying it is in flight
function number_in_flight(n: Number): boolean;
begin
  if !INIT_NUMBERED then
    return false;
  end;
  if ack_pending & ack_number = n then
    return true;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < to_partner.count then
      if to_partner.entry[i].kind = out_init & to_partner.entry[i].total = n then
        return true;
      end;
    end;
    if i < from_partner.count then
      if from_partner.entry[i].kind = in_ack & from_partner.entry[i].total = n then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Stop upstream totals and downstream spending until the exchange ends
procedure start_init();
begin
  phase := draining;
  undefine upstream_total;
  upstream_changed := false;
  undefine granted;
  undefine spent;
end;

startstate
begin
  core_reset := false;
  start_init();
  used := 0;
  waiting := 0;
  mac_restarted := false;
  exchange := 0;
  mac_reset := false;
  clear_fifos();
  upstream := 0;
  downstream := 0;
  sent := 0;
  credit_known := false;
  undefine credit_total;
  occupancy := 0;
  grant_total := 0;
  ack_pending := false;
  undefine ack_number;
  grant_pending := false;
  quiet := false;
end;

-- Environment

rule "traffic and resets stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "core reset asserts"
  !quiet & !core_reset
==>
begin
  core_reset := true;
  clear_fifos();
  -- packets already on the link still reach the partner
  assert occupancy + downstream <= BUFFER "partner buffer overrun";
  occupancy := occupancy + downstream;
  downstream := 0;
  start_init();
  used := 0;
  waiting := 0;
  mac_restarted := false;
end;

rule "core reset releases"
  core_reset
==>
begin
  core_reset := false;
end;

rule "MAC reset asserts"
  !quiet & !mac_reset
==>
begin
  mac_reset := true;
  clear_fifos();
end;

rule "MAC reset releases"
  mac_reset
==>
begin
  mac_reset := false;
  mac_restarted := true;
end;

rule "CREDIT_INIT written"
  !quiet & !core_reset
==>
begin
  start_init();
end;

rule "packet for the partner's port is queued"
  !quiet & !core_reset & waiting < WAITING_MAX
==>
begin
  waiting := waiting + 1;
end;

-- Core domain

rule "core sees the MAC domain restart"
  !core_reset & mac_restarted
==>
begin
  mac_restarted := false;
  start_init();
end;

rule "core sends init"
  !core_reset & phase = draining & (downstream = 0 | !DRAIN_BEFORE_INIT) &
  to_partner.count < FIFO_DEPTH & !number_in_flight((exchange + 1) % NUMBERS)
==>
begin
  exchange := (exchange + 1) % NUMBERS;
  send_to_partner(out_init, INIT_NUMBERED ? exchange : 0);
  phase := outstanding;
end;

rule "core sends the upstream total"
  !core_reset & phase = running & upstream_changed & to_partner.count < FIFO_DEPTH
==>
begin
  send_to_partner(out_total, upstream_total);
  upstream_changed := false;
end;

rule "core admits a partner packet"
  !core_reset & upstream > 0
==>
begin
  assert used < ALLOWANCE "partner overran the VC allowance";
  used := used + 1;
  upstream := upstream - 1;
  for i: 0..FIFO_DEPTH-1 do
    if i < from_partner.count then
      if from_partner.entry[i].kind = in_ack & from_partner.entry[i].ahead > 0 then
        from_partner.entry[i].ahead := from_partner.entry[i].ahead - 1;
      end;
    end;
  end;
end;

rule "core releases an admitted packet"
  !core_reset & used > 0
==>
begin
  used := used - 1;
  if phase = running then
    upstream_total := (upstream_total + 1) % MODULUS;
    upstream_changed := true;
    cover "upstream total wraps" upstream_total = 0;
  end;
end;

rule "core dequeues a packet to the partner"
  !core_reset & waiting > 0 & credit_available() >= 1 & downstream < DOWNSTREAM_MAX
==>
begin
  waiting := waiting - 1;
  spent := (spent + 1) % MODULUS;
  downstream := downstream + 1;
end;

rule "core takes a partner message"
  !core_reset & from_partner.count > 0 &
  (from_partner.entry[0].kind != in_ack | !ACK_AFTER_PACKETS | from_partner.entry[0].ahead = 0)
==>
var
  message: InMessage;
begin
  message := from_partner.entry[0];
  drop_from_partner();
  switch message.kind
  case in_ack:
    switch phase
    case outstanding:
      if INIT_NUMBERED & message.total != exchange then
        cover "acknowledge of an earlier exchange ignored" true;
      else
        phase := running;
        granted := 0;
        spent := 0;
        upstream_total := ALLOWANCE - used;
        upstream_changed := true;
      end;
    case draining:
      cover "init acknowledge from an earlier exchange" true;
    case running:
      assert !INIT_NUMBERED "init acknowledge with no init outstanding";
    end;
  case in_total:
    if phase = running then
      assert difference(message.total, granted) < MODULUS / 2 "downstream total moved back";
      assert difference(message.total, spent) < MODULUS / 2 "downstream total beyond half range";
      granted := message.total;
    else
      cover "downstream total while an exchange runs" true;
    end;
  end;
end;

-- Link partner

rule "partner takes a block message"
  to_partner.count > 0 & !ack_pending
==>
var
  message: OutMessage;
begin
  message := to_partner.entry[0];
  drop_to_partner();
  switch message.kind
  case out_init:
    sent := 0;
    if PARTNER_FORGETS_TOTAL then
      credit_known := false;
      undefine credit_total;
    end;
    grant_total := BUFFER - occupancy;
    ack_pending := true;
    ack_number := message.total;
    grant_pending := true;
  case out_total:
    if credit_known then
      assert difference(message.total, credit_total) < MODULUS / 2 "upstream total moved back";
    end;
    credit_known := true;
    credit_total := message.total;
  end;
end;

rule "partner answers init"
  ack_pending & from_partner.count < FIFO_DEPTH
==>
begin
  send_to_block(in_ack, ack_number);
  ack_pending := false;
  undefine ack_number;
end;

rule "partner sends its grant total"
  !ack_pending & grant_pending & from_partner.count < FIFO_DEPTH
==>
begin
  send_to_block(in_total, grant_total);
  grant_pending := false;
end;

rule "partner sends a packet"
  !quiet & credit_known & difference(credit_total, sent) >= 1 &
  difference(credit_total, sent) < MODULUS / 2
==>
begin
  assert upstream < UPSTREAM_MAX "partner overran the VC allowance";
  sent := (sent + 1) % MODULUS;
  upstream := upstream + 1;
end;

rule "partner receives a packet"
  downstream > 0
==>
begin
  assert occupancy < BUFFER "partner buffer overrun";
  occupancy := occupancy + 1;
  downstream := downstream - 1;
end;

rule "partner frees a buffer cell"
  occupancy > 0
==>
begin
  occupancy := occupancy - 1;
  grant_total := (grant_total + 1) % MODULUS;
  grant_pending := true;
  cover "downstream total wraps" grant_total = 0;
end;

-- Full credit on both sides with nothing in flight
function restored(): boolean;
begin
  return quiet & !core_reset & !mac_reset & !mac_restarted & phase = running &
         upstream = 0 & downstream = 0 & waiting = 0 & used = 0 & occupancy = 0 &
         to_partner.count = 0 & from_partner.count = 0 &
         !ack_pending & !grant_pending & !upstream_changed &
         credit_known & credit_total = upstream_total &
         difference(credit_total, sent) = ALLOWANCE &
         granted = grant_total & difference(granted, spent) = BUFFER;
end;

liveness "credit is restored once traffic and resets stop"
  restored();
