const
  BUFFER: 2;                  -- receiver input buffer entries
  DRAIN: 8;                   -- cycles of receiving after the alive bit drops
  SEQ: 8;                     -- flit numbers, kept relative to the next arrival

type
  Count: 0..BUFFER + 1;
  Number: -2..BUFFER + 4;
  Seq: 0..SEQ - 1;
  Output: 0..1;
  Phase: enum { running, draining, resetting, waking };

  Sender: record
    phase: Phase;
    drain: 0..DRAIN;
    alive: boolean;           -- mesh_d_tx_alive register
    rx_alive: boolean;        -- neighbor alive, registered at the pin
    credit_in: boolean;       -- credit, registered at the pin
    count: Count;
    tx_valid: boolean;
    tx_seq: Seq;
    next_seq: Seq;
  end;

  Receiver: record
    phase: Phase;
    drain: 0..DRAIN;
    alive: boolean;
    rx_alive: boolean;
    rx_valid: boolean;        -- input register
    rx_seq: Seq;
    occupied: Count;
    entry: array [0..BUFFER - 1] of Seq;
    taken: array [Output] of boolean;
    owed: Count;              -- free entries not yet credited
    credit_out: boolean;
    arrive: Seq;
    expect: array [Output] of Seq;
  end;

var
  A: Sender;
  B: Receiver;
  quiet: boolean;             -- no further reset requests
  delivered: boolean;         -- a flit left the buffer in the last cycle

function bit(b: boolean): Number;
begin
  return (b ? 1 : 0);
end;

function rebase(s: Seq; base: Seq): Seq;
begin
  return (s + SEQ - base) % SEQ;
end;

-- Reset request, drain for DRAIN cycles or more, reset, then one cycle out of reset with alive still low.
procedure advance(var phase: Phase; var drain: 0..DRAIN; var alive: boolean; go: boolean);
begin
  switch phase
  case running:
    if go & !quiet then
      phase := draining;
      drain := 1;
      alive := false;
    end;
  case draining:
    if drain < DRAIN then
      drain := drain + 1;
    elsif go then
      phase := resetting;
      undefine drain;
    end;
  case resetting:
    if go then
      phase := waking;
    end;
  case waking:
    phase := running;
    alive := true;
  end;
end;

startstate "both clusters in reset"
begin
  undefine A;
  A.phase := resetting;
  A.alive := false;
  A.rx_alive := false;
  A.credit_in := false;
  A.count := 0;
  A.tx_valid := false;
  A.next_seq := 0;

  undefine B;
  B.phase := resetting;
  B.alive := false;
  B.rx_alive := false;
  B.rx_valid := false;
  B.occupied := 0;
  B.taken[0] := false;
  B.taken[1] := false;
  B.owed := BUFFER;
  B.credit_out := false;
  B.arrive := 0;
  B.expect[0] := 0;
  B.expect[1] := 0;

  quiet := false;
  delivered := false;
end;

rule "resets end"
  !quiet
==>
begin
  quiet := true;
end;

-- One clock cycle of both clusters. The parameters are the environment's choices in this cycle.
ruleset send: boolean; ready: boolean; go_a: boolean; go_b: boolean do
rule "cycle"
  true
==>
var
  a: Sender;
  b: Receiver;
  launch: boolean;
  head_valid: boolean;
  from_input: boolean;
  depart: boolean;
  head: Seq;
  n: Number;
begin
  a := A;
  b := B;
  delivered := false;

  -- SENDER
  launch := send & A.phase = running & A.count > 0 & !(go_a & !quiet);

  if A.credit_in & (A.phase = resetting | A.phase = waking) then
    error "credit reached a sender in reset";
  end;

  if A.rx_alive then
    n := A.count - bit(launch) + bit(A.credit_in);
    if n > BUFFER then
      error "sender holds more credits than the buffer has entries";
    end;
    a.count := n;
  else
    a.count := 0;
  end;

  a.tx_valid := launch;
  if launch then
    a.tx_seq := A.next_seq;
    a.next_seq := (A.next_seq + 1) % SEQ;
  else
    undefine a.tx_seq;
  end;

  a.rx_alive := B.alive;
  a.credit_in := B.credit_out;

  -- RECEIVER INPUT
  if B.rx_valid then
    if B.phase = resetting then
      error "flit accepted by a receiver in reset";
    end;
    if B.phase = waking | !B.rx_alive then
      error "flit arrived while the receiver was not expecting one";
    end;
    if B.rx_seq != B.arrive then
      error "flit lost or duplicated on the link";
    end;
    b.arrive := (B.arrive + 1) % SEQ;
  end;

  -- ROUTER OUTPUTS
  depart := false;
  if B.phase != resetting then
    head_valid := B.occupied > 0 | B.rx_valid;
    from_input := B.occupied = 0;
    if head_valid then
      head := (from_input ? B.rx_seq : B.entry[0]);
      for o: Output do
        if !B.taken[o] & (o = 0 | ready) then
          if head != B.expect[o] then
            error "output got a flit out of order, twice or after a loss";
          end;
          b.expect[o] := (B.expect[o] + 1) % SEQ;
          b.taken[o] := true;
        end;
      end;
      if b.taken[0] & b.taken[1] then
        depart := true;
        b.taken[0] := false;
        b.taken[1] := false;
      end;
    end;

    -- Buffer update
    if depart & !from_input then
      for i := 0 to BUFFER - 2 do
        if i + 1 < B.occupied then
          b.entry[i] := B.entry[i + 1];
        end;
      end;
      undefine b.entry[B.occupied - 1];
      b.occupied := B.occupied - 1;
    end;
    if B.rx_valid & !(depart & from_input) then
      if b.occupied = BUFFER then
        error "flit arrived with no free buffer entry";
      end;
      b.entry[b.occupied] := B.rx_seq;
      b.occupied := b.occupied + 1;
    end;
  end;
  delivered := depart;

  -- RECEIVER CREDITS
  if B.rx_alive then
    b.credit_out := B.owed > 0;
    b.owed := B.owed - bit(B.owed > 0) + bit(depart);
  else
    b.credit_out := false;
    b.owed := BUFFER;                             -- occupied entries credited as well
  end;

  b.rx_alive := A.alive;
  b.rx_valid := A.tx_valid;
  if A.tx_valid then
    b.rx_seq := A.tx_seq;
  else
    undefine b.rx_seq;
  end;

  -- RESET SEQUENCES
  advance(a.phase, a.drain, a.alive, go_a);
  advance(b.phase, b.drain, b.alive, go_b);

  -- A cycle in reset ends with the reset values, so the receiver's buffered flits are lost.
  if A.phase = resetting then
    a.count := 0;
    a.tx_valid := false;
    undefine a.tx_seq;
  end;
  if B.phase = resetting then
    b.occupied := 0;
    undefine b.entry;
    b.taken[0] := false;
    b.taken[1] := false;
    b.expect[0] := b.arrive;
    b.expect[1] := b.arrive;
    b.owed := BUFFER;
    b.credit_out := false;
  end;

  -- Flit numbers are kept relative to the next arrival, so that traffic does not multiply the states.
  a.next_seq := rebase(a.next_seq, b.arrive);
  if a.tx_valid then
    a.tx_seq := rebase(a.tx_seq, b.arrive);
  end;
  if b.rx_valid then
    b.rx_seq := rebase(b.rx_seq, b.arrive);
  end;
  for i := 0 to BUFFER - 1 do
    if i < b.occupied then
      b.entry[i] := rebase(b.entry[i], b.arrive);
    end;
  end;
  for o: Output do
    b.expect[o] := rebase(b.expect[o], b.arrive);
  end;
  b.arrive := 0;

  A := a;
  B := b;
end;
end;

invariant "sender holds at most a full buffer of credits"
  A.count <= BUFFER;

-- Credit sum left out, because it would fail before the check that this case is for.

liveness "flits keep moving once resets end"
  quiet & delivered;

liveness "every credit returns once resets end"
  quiet & A.count = BUFFER;

cover "receiver reset with a full buffer"
  B.phase = resetting & B.occupied = BUFFER;

cover "sender reset with the receiver's buffer full"
  A.phase = resetting & B.occupied = BUFFER;

cover "flit received while the receiver drains"
  B.phase = draining & B.rx_valid;

cover "sender alive again with flits still buffered"
  A.alive & !B.rx_alive & B.occupied > 0 & B.phase = running;

cover "one copy of a multicast flit taken, the other blocked"
  B.taken[0] & !B.taken[1];

cover "both sides leave reset in the same cycle"
  A.phase = waking & B.phase = waking;
