-- ----------------------------------------------------------------------------
-- credit_messages.m    Credit, descriptor and retire messages of the FIFOs
-- ----------------------------------------------------------------------------
--
-- Scaled down from 256 entries and 16 descriptors to 4 and 2, with two
-- packets per sender. A credit held by the sender stands for a flit on the
-- wire, so a flit arrives as it is sent. Lookup is folded into the arrival
-- of the start flit, the egress arbiter is a free choice among requesting
-- heads, and each destination reads on its own. Shared reads, pacing and
-- the cycle timing are left to the pipeline model.
--
-- The time-out close may come at any point while a packet is open, since
-- only the prescaler and count decide when, and whatever credits the sender
-- holds, as with the enable bit at 0. A sender may also stop for good inside
-- a packet, which only the close can clear.

const
  FIFOS:    2;
  PORTS:    2;
  ENTRIES:  4;
  DESCS:    2;
  PACKETS:  2;

  -- Flit number at which a packet without its end flit is cut off
  ABORT_AT: ENTRIES;

type
  fifo_t:   scalarset(FIFOS);
  port_t:   scalarset(PORTS);
  packet_t: 0..PACKETS-1;
  next_t:   0..PACKETS;
  count_t:  0..ENTRIES;
  sent_t:   0..ENTRIES+1;
  ndesc_t:  0..DESCS;
  mask_t:   array[port_t] of boolean;

  flit_t: record
    packet: packet_t;
    seq:    sent_t;
    sop:    boolean;
    eop:    boolean;
  end;

  -- What the sender did with one packet, for the checkers
  log_t: record
    started: boolean;
    mask:    mask_t;
    sent:    sent_t;
    ended:   boolean;
    cut:     boolean;
    timed:   boolean;
    kept:    sent_t;
  end;

  sender_t: record
    credits: count_t;
    next:    next_t;
    inside:  boolean;
    log:     array[packet_t] of log_t;
  end;

  entry_t: record
    packet: packet_t;
    seq:    0..ENTRIES-1;
  end;

  desc_t: record
    packet:  packet_t;
    mask:    mask_t;
    stored:  count_t;
    closed:  boolean;
    aborted: boolean;
    pointer: array[port_t] of count_t;
    done:    array[port_t] of boolean;
  end;

  fifo_state_t: record
    outstanding: count_t;
    used:        count_t;
    entry:       array[0..ENTRIES-1] of entry_t;
    descs:       ndesc_t;
    desc:        array[0..DESCS-1] of desc_t;
    open:        boolean;
  end;

  egress_t: record
    locked:        boolean;
    source:        fifo_t;
    expect_packet: array[fifo_t] of next_t;
    expect_seq:    array[fifo_t] of sent_t;
  end;

var
  sender:  array[fifo_t] of sender_t;
  fifo:    array[fifo_t] of fifo_state_t;
  egress:  array[port_t] of egress_t;

  -- One time-out close in a run, to keep the state count down
  timed_out: boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function dropped(m: mask_t): boolean;
begin
  return forall p: port_t do !m[p] end;
end;

-- Over-long: the flit at ABORT_AT was not an end flit
function overlong(l: log_t): boolean;
begin
  return l.sent >= ABORT_AT & !(l.ended & l.sent = ABORT_AT);
end;

function expected_stored(l: log_t): sent_t;
begin
  if l.timed then
    return l.kept;
  end;
  if overlong(l) then
    return ABORT_AT - 1;
  end;
  return l.sent;
end;

procedure close_newest(i: fifo_t; abort: boolean);
var n: ndesc_t;
begin
  n := fifo[i].descs - 1;
  fifo[i].desc[n].closed := true;
  fifo[i].desc[n].aborted := abort;
  fifo[i].open := false;
end;

procedure store(i: fifo_t; f: flit_t);
begin
  if fifo[i].used = ENTRIES then
    error "write finds the FIFO full";
  end;
  fifo[i].entry[fifo[i].used].packet := f.packet;
  fifo[i].entry[fifo[i].used].seq := f.seq;
  fifo[i].used := fifo[i].used + 1;
end;

procedure arrive(i: fifo_t; f: flit_t);
var n: ndesc_t;
begin
  if fifo[i].outstanding = 0 then
    error "flit without a credit";
  end;
  fifo[i].outstanding := fifo[i].outstanding - 1;

  if f.sop then
    if fifo[i].open then
      close_newest(i, true);
    end;
    if fifo[i].descs = DESCS then
      error "start flit finds no descriptor";
    end;
    n := fifo[i].descs;
    fifo[i].desc[n].packet := f.packet;
    fifo[i].desc[n].mask := sender[i].log[f.packet].mask;
    fifo[i].desc[n].stored := 1;
    fifo[i].desc[n].closed := f.eop;
    fifo[i].desc[n].aborted := false;
    for p: port_t do
      fifo[i].desc[n].pointer[p] := 0;
      fifo[i].desc[n].done[p] := false;
    end;
    fifo[i].descs := n + 1;
    store(i, f);
    fifo[i].open := !f.eop;
  elsif fifo[i].open then
    n := fifo[i].descs - 1;
    if fifo[i].desc[n].packet != f.packet | fifo[i].desc[n].stored != f.seq then
      error "flit does not continue the open packet";
    end;
    if fifo[i].desc[n].stored = ABORT_AT - 1 & !f.eop then
      close_newest(i, true);
    else
      store(i, f);
      fifo[i].desc[n].stored := fifo[i].desc[n].stored + 1;
      if f.eop then
        close_newest(i, false);
      end;
    end;
  end;
  -- A non-start flit with no open packet is dropped
end;

-- ----------------------------------------------------------------------------
-- Ingress FIFO bookkeeping
-- ----------------------------------------------------------------------------

-- Oldest entry leaves once every destination of its packet has read it.
-- An entry whose packet has freed its descriptor is free to go, but one
-- whose packet waits behind the head must stay.
function can_retire(i: fifo_t): boolean;
begin
  if fifo[i].used = 0 then
    return false;
  end;
  if forall a: 0..DESCS-1 do
       a >= fifo[i].descs | fifo[i].desc[a].packet != fifo[i].entry[0].packet
     end then
    return true;
  end;
  return fifo[i].desc[0].packet = fifo[i].entry[0].packet &
         (dropped(fifo[i].desc[0].mask) |
          forall p: port_t do
            !fifo[i].desc[0].mask[p] |
            fifo[i].desc[0].pointer[p] > fifo[i].entry[0].seq
          end);
end;

function can_free(i: fifo_t): boolean;
begin
  return fifo[i].descs > 0 & fifo[i].desc[0].closed &
         forall p: port_t do
           !fifo[i].desc[0].mask[p] | fifo[i].desc[0].done[p]
         end;
end;

-- Decision 2: one entry per credit, one descriptor only until arrival
function can_credit(i: fifo_t): boolean;
begin
  return fifo[i].used + fifo[i].outstanding < ENTRIES &
         fifo[i].descs + fifo[i].outstanding < DESCS;
end;

-- Retire, free and credit issue are taken as early as possible. Taking
-- them later only holds back credits, so it adds states but no behaviour.
procedure settle(i: fifo_t);
begin
  for n := 0 to ENTRIES + DESCS do
    while can_retire(i) do
      for j := 0 to ENTRIES - 2 do
        fifo[i].entry[j] := fifo[i].entry[j + 1];
      end;
      undefine fifo[i].entry[ENTRIES - 1];
      fifo[i].used := fifo[i].used - 1;
    end;
    if can_free(i) then
      for j := 0 to DESCS - 2 do
        fifo[i].desc[j] := fifo[i].desc[j + 1];
      end;
      undefine fifo[i].desc[DESCS - 1];
      fifo[i].descs := fifo[i].descs - 1;
    end;
  end;
  while can_credit(i) do
    if sender[i].credits = ENTRIES then
      error "sender holds more credits than entries";
    end;
    fifo[i].outstanding := fifo[i].outstanding + 1;
    sender[i].credits := sender[i].credits + 1;
  end;
end;

-- The checkers read only the kept flits of a packet closed by the time-out
procedure forget_strays(i: fifo_t; k: packet_t);
begin
  sender[i].log[k].sent := sender[i].log[k].kept;
  sender[i].log[k].ended := false;
  sender[i].log[k].cut := false;
end;

procedure send(i: fifo_t; f: flit_t);
begin
  sender[i].credits := sender[i].credits - 1;
  arrive(i, f);
end;

procedure start(i: fifo_t; m: mask_t; single: boolean);
var f: flit_t;
    k: packet_t;
begin
  k := sender[i].next;
  if sender[i].inside then
    sender[i].log[k - 1].cut := true;
    if sender[i].log[k - 1].timed then
      forget_strays(i, k - 1);
    end;
  end;
  sender[i].log[k].started := true;
  sender[i].log[k].mask := m;
  sender[i].log[k].sent := 1;
  sender[i].log[k].ended := single;
  f.packet := k;
  f.seq := 0;
  f.sop := true;
  f.eop := single;
  send(i, f);
  sender[i].next := k + 1;
  sender[i].inside := !single;
  settle(i);
end;

-- Stopped inside its multicast packet, so packet 1 never starts
function stopped(i: fifo_t): boolean;
begin
  return sender[i].next = PACKETS & !sender[i].log[1].started;
end;

-- Egress check: per source, packets in order, flits in order, exactly once
procedure deliver(d: port_t; i: fifo_t; k: packet_t; seq: sent_t;
                  eop: boolean; token: boolean);
var l: log_t;
begin
  if k < egress[d].expect_packet[i] then
    error "packet delivered twice";
  end;
  for j: packet_t do
    if j >= egress[d].expect_packet[i] & j < k &
       sender[i].log[j].started & sender[i].log[j].mask[d] then
      error "packet skipped";
    end;
  end;
  if k > egress[d].expect_packet[i] & egress[d].expect_seq[i] != 0 then
    error "packet left unfinished";
  end;
  if k > egress[d].expect_packet[i] then
    egress[d].expect_packet[i] := k;
  end;
  if seq != egress[d].expect_seq[i] then
    error "flit out of order or repeated";
  end;

  l := sender[i].log[k];
  if !l.mask[d] then
    error "flit sent to a port outside the mask";
  end;
  if token then
    if !(overlong(l) | l.cut | l.timed) then
      error "abort of a packet that was not cut short";
    end;
    if seq != expected_stored(l) then
      error "abort token at the wrong place";
    end;
  elsif eop then
    if !l.ended | l.timed | overlong(l) | seq + 1 != l.sent then
      error "end flit at the wrong place";
    end;
  elsif l.timed & seq >= l.kept then
    error "flit past the time-out close";
  elsif overlong(l) & seq + 1 >= ABORT_AT then
    error "flit of an over-long packet past the limit";
  end;

  if eop | token then
    egress[d].expect_packet[i] := k + 1;
    egress[d].expect_seq[i] := 0;
  else
    egress[d].expect_seq[i] := seq + 1;
  end;
end;

-- A locked reader whose next flit has not arrived yet
function starved(d: port_t): boolean;
var h: desc_t;
begin
  if fifo[egress[d].source].descs = 0 then
    return false;
  end;
  h := fifo[egress[d].source].desc[0];
  return h.mask[d] & !h.done[d] & h.pointer[d] >= h.stored & !h.aborted;
end;

function all_delivered(): boolean;
begin
  return forall d: port_t do forall i: fifo_t do forall k: packet_t do
    !(sender[i].log[k].started & sender[i].log[k].mask[d]) |
    egress[d].expect_packet[i] > k
  end end end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for i: fifo_t do
    sender[i].credits := 0;
    sender[i].next := 0;
    sender[i].inside := false;
    for k: packet_t do
      sender[i].log[k].started := false;
      for p: port_t do
        sender[i].log[k].mask[p] := false;
      end;
      sender[i].log[k].sent := 0;
      sender[i].log[k].ended := false;
      sender[i].log[k].cut := false;
      sender[i].log[k].timed := false;
      undefine sender[i].log[k].kept;
    end;
    fifo[i].outstanding := 0;
    fifo[i].used := 0;
    undefine fifo[i].entry;
    fifo[i].descs := 0;
    undefine fifo[i].desc;
    fifo[i].open := false;
  end;
  for d: port_t do
    egress[d].locked := false;
    undefine egress[d].source;
    for i: fifo_t do
      egress[d].expect_packet[i] := 0;
      egress[d].expect_seq[i] := 0;
    end;
  end;
  timed_out := false;
  for i: fifo_t do
    settle(i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

ruleset i: fifo_t do

  -- Packet 0 is multicast to every port, packet 1 goes anywhere or is dropped
  ruleset single: boolean do
    rule "start multicast"
      sender[i].credits > 0 & sender[i].next < PACKETS
    ==>
    var m: mask_t;
    begin
      for q: port_t do
        m[q] := true;
      end;
      start(i, m, single);
    end;

    ruleset p: port_t do
      rule "start unicast"
        sender[i].credits > 0 & sender[i].next = 1
      ==>
      var m: mask_t;
      begin
        for q: port_t do
          m[q] := (q = p);
        end;
        start(i, m, single);
      end;
    end;

    rule "start dropped"
      sender[i].credits > 0 & sender[i].next = 1
    ==>
    var m: mask_t;
    begin
      for q: port_t do
        m[q] := false;
      end;
      start(i, m, single);
    end;
  end;

  -- At most ENTRIES + 1 flits per packet, the last of them an end flit.
  -- After a time-out close one stray stands for any number of them.
  ruleset last: boolean do
    rule "next flit"
      sender[i].credits > 0 & sender[i].inside &
      (sender[i].log[sender[i].next - 1].sent = ENTRIES -> last) &
      (sender[i].log[sender[i].next - 1].timed &
       sender[i].log[sender[i].next - 1].sent > sender[i].log[sender[i].next - 1].kept -> last)
    ==>
    var f: flit_t;
        k: packet_t;
    begin
      k := sender[i].next - 1;
      f.packet := k;
      f.seq := sender[i].log[k].sent;
      f.sop := false;
      f.eop := last;
      send(i, f);
      sender[i].log[k].sent := sender[i].log[k].sent + 1;
      sender[i].log[k].ended := last;
      sender[i].inside := !last;
      if last & sender[i].log[k].timed then
        forget_strays(i, k);
      end;
      settle(i);
    end;
  end;

  -- Sender stops inside its multicast packet and sends nothing more
  rule "stop"
    sender[i].inside & sender[i].next = 1 & !timed_out &
    forall j: fifo_t do j = i | !stopped(j) end
  ==>
  begin
    sender[i].inside := false;
    sender[i].next := PACKETS;
    if sender[i].log[0].timed then
      forget_strays(i, 0);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Time-out close at the framing stage
-- ----------------------------------------------------------------------------

-- Later flits of the packet are strays, dropped on arrival with their
-- credits returned
ruleset i: fifo_t do
  rule "time-out close"
    fifo[i].open & !timed_out &
    forall j: fifo_t do j = i | !(stopped(j) & fifo[j].open) end
  ==>
  var k: packet_t;
  begin
    k := fifo[i].desc[fifo[i].descs - 1].packet;
    if !sender[i].log[k].started | sender[i].log[k].sent != fifo[i].desc[fifo[i].descs - 1].stored then
      error "open packet and sender disagree at the close";
    end;
    sender[i].log[k].timed := true;
    sender[i].log[k].kept := fifo[i].desc[fifo[i].descs - 1].stored;
    close_newest(i, true);
    timed_out := true;
    settle(i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Egress arbiters and readers
-- ----------------------------------------------------------------------------

ruleset d: port_t do

  ruleset i: fifo_t do
    rule "grant"
      !egress[d].locked & fifo[i].descs > 0 &
      fifo[i].desc[0].mask[d] & !fifo[i].desc[0].done[d]
    ==>
    begin
      egress[d].locked := true;
      egress[d].source := i;
    end;
  end;

  rule "read"
    egress[d].locked & !starved(d)
  ==>
  var i:   fifo_t;
      h:   desc_t;
      ptr: count_t;
      hit: boolean;
  begin
    i := egress[d].source;
    if fifo[i].descs = 0 then
      error "lock without a head packet";
    end;
    h := fifo[i].desc[0];
    if !h.mask[d] | h.done[d] then
      error "lock on a head that does not request this port";
    end;
    ptr := h.pointer[d];

    if ptr < h.stored then
      hit := false;
      for j := 0 to ENTRIES - 1 do
        if j < fifo[i].used then
          if fifo[i].entry[j].packet = h.packet & fifo[i].entry[j].seq = ptr then
            hit := true;
          end;
        end;
      end;
      if !hit then
        error "read of an entry that has retired";
      end;
      deliver(d, i, h.packet, ptr, h.closed & !h.aborted & ptr + 1 = h.stored, false);
      fifo[i].desc[0].pointer[d] := ptr + 1;
      if h.closed & !h.aborted & ptr + 1 = h.stored then
        fifo[i].desc[0].done[d] := true;
        egress[d].locked := false;
        undefine egress[d].source;
      end;
    else
      deliver(d, i, h.packet, ptr, false, true);
      fifo[i].desc[0].done[d] := true;
      egress[d].locked := false;
      undefine egress[d].source;
    end;
    settle(i);
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits never exceed free entries"
  forall i: fifo_t do
    fifo[i].used + fifo[i].outstanding <= ENTRIES
  end;

invariant "credits never exceed free descriptors"
  forall i: fifo_t do
    fifo[i].descs + fifo[i].outstanding <= DESCS
  end;

invariant "every outstanding credit is held by the sender"
  forall i: fifo_t do
    fifo[i].outstanding = sender[i].credits
  end;

invariant "no entry holds the same flit twice"
  forall i: fifo_t do
    forall a: 0..ENTRIES-1 do forall b: 0..ENTRIES-1 do
      a >= b | b >= fifo[i].used |
      fifo[i].entry[a].packet != fifo[i].entry[b].packet |
      fifo[i].entry[a].seq != fifo[i].entry[b].seq
    end end
  end;

invariant "no descriptor holds the same packet twice"
  forall i: fifo_t do
    forall a: 0..DESCS-1 do forall b: 0..DESCS-1 do
      a >= b | b >= fifo[i].descs |
      fifo[i].desc[a].packet != fifo[i].desc[b].packet
    end end
  end;

invariant "only the newest descriptor is open"
  forall i: fifo_t do
    forall a: 0..DESCS-1 do
      a >= fifo[i].descs | fifo[i].desc[a].closed |
      (fifo[i].open & a = fifo[i].descs - 1)
    end
  end;

invariant "a locked egress port waits on the head packet of its source"
  forall d: port_t do
    !egress[d].locked |
    (fifo[egress[d].source].descs > 0 &
     fifo[egress[d].source].desc[0].mask[d] &
     !fifo[egress[d].source].desc[0].done[d])
  end;

invariant "an empty FIFO has every credit out"
  forall i: fifo_t do
    fifo[i].used > 0 | fifo[i].descs > 0 | fifo[i].outstanding = DESCS
  end;

-- Time-out cases that must be reached
cover "time-out close with no credit held"
  exists i: fifo_t do
    fifo[i].descs = DESCS & fifo[i].desc[DESCS - 1].aborted &
    sender[i].log[fifo[i].desc[DESCS - 1].packet].timed & sender[i].credits = 0
  end;

cover "stray flit after a time-out close"
  exists i: fifo_t do
    sender[i].inside & sender[i].log[sender[i].next - 1].timed &
    sender[i].log[sender[i].next - 1].sent > sender[i].log[sender[i].next - 1].kept
  end;

cover "time-out close between the readers of a multicast"
  exists i: fifo_t do
    fifo[i].descs > 0 & fifo[i].desc[0].aborted &
    sender[i].log[fifo[i].desc[0].packet].timed &
    exists p: port_t do exists q: port_t do
      p != q & fifo[i].desc[0].mask[q] & fifo[i].desc[0].done[p] &
      fifo[i].desc[0].pointer[q] = 0
    end end
  end;

cover "time-out close of a dropped packet"
  exists i: fifo_t do exists k: packet_t do
    sender[i].log[k].timed & dropped(sender[i].log[k].mask)
  end end;

cover "time-out close after the sender stopped"
  exists i: fifo_t do
    stopped(i) & sender[i].log[0].timed & fifo[i].descs > 0 & fifo[i].desc[0].aborted
  end;

-- Deadlock. Every rule makes progress, so the state graph has no cycle and
-- a state in which no rule is enabled, other than the final one below,
-- is a deadlock. The verifier runs with stuck-state detection.
rule "every packet delivered"
  all_delivered() &
  forall i: fifo_t do
    sender[i].next = PACKETS & !sender[i].inside &
    fifo[i].used = 0 & fifo[i].descs = 0
  end
==>
begin
end;
