-- ----------------------------------------------------------------------------
-- fifo_pipeline.m    Ingress FIFO control pipeline, cycle by cycle
-- ----------------------------------------------------------------------------
--
-- Scaled down from 256 entries and 16 descriptors to 4 and 2, with the
-- packet plans listed at the reset state. The ingress front keeps only its
-- framing rules and the lookup result follows the packet plan. Only egress
-- port 1 ever refuses a flit (space_ok low), and the crossbar, rewriter and
-- egress buffer are folded into a check at the capture register. Enable
-- stays set, hold credit stays clear, and runt packets are left out.
--
-- FIFO 0 may take the time-out close in any cycle with a packet open at the
-- framing stage and no flit there, whatever its credits, since only the
-- prescaler and count decide when.

const
  FIFOS:   2;
  PORTS:   2;
  ENTRIES: 4;
  DESCS:   2;
  PACKETS: 2;
  WRAP:    2 * ENTRIES;

  PLANS:   8;
  MASKS:   4;

type
  fifo_t:   0..FIFOS-1;
  port_t:   0..PORTS-1;
  ptr_t:    0..WRAP-1;
  entry_t:  0..ENTRIES-1;
  desc_t:   0..DESCS-1;
  ndesc_t:  0..DESCS;
  count_t:  0..ENTRIES;
  packet_t: 0..PACKETS-1;
  next_t:   0..PACKETS;
  seq_t:    0..ENTRIES;
  ending_t: enum { ENDED, CUT, LONG };
  mask_t:   array[port_t] of boolean;

  -- Plan of one packet, also the record the checkers work from
  plan_t: record
    started: boolean;
    mask:    mask_t;
    drop:    boolean;
    ending:  ending_t;
    length:  0..ENTRIES+1;
    timed:   boolean;
    kept:    seq_t;
  end;

  sender_t: record
    packets: next_t;
    credits: count_t;
    next:    next_t;
    inside:  boolean;
    sent:    0..ENTRIES+1;
    plan:    array[packet_t] of plan_t;
  end;

  flit_t: record
    valid:  boolean;
    sop:    boolean;
    eop:    boolean;
    packet: packet_t;
    seq:    seq_t;
  end;

  write_t: record
    valid:   boolean;
    sop:     boolean;
    eop:     boolean;
    abort:   boolean;
    discard: boolean;
    packet:  packet_t;
    seq:     seq_t;
  end;

  header_t: record
    valid:  boolean;
    packet: packet_t;
  end;

  cell_t: record
    live:   boolean;
    packet: packet_t;
    seq:    seq_t;
  end;

  descriptor_t: record
    first:  ptr_t;
    bound:  ptr_t;
    closed: boolean;
    abort:  boolean;
    filled: boolean;
    drop:   boolean;
    mask:   mask_t;
    packet: packet_t;
  end;

  -- Read register, macro stage and capture register
  read_t: record
    valid:  boolean;
    token:  boolean;
    dest:   mask_t;
    addr:   ptr_t;
    sop:    boolean;
    eop:    boolean;
    packet: packet_t;
    seq:    seq_t;
  end;

  fifo_state_t: record
    front_open:  boolean;
    front_count: count_t;
    wr:          write_t;
    header:      array[0..1] of header_t;

    wr_ptr:      ptr_t;
    base:        ptr_t;
    mem:         array[entry_t] of cell_t;
    desc:        array[desc_t] of descriptor_t;
    head:        desc_t;
    descs:       ndesc_t;
    fill:        desc_t;
    open:        boolean;

    pointer:     array[port_t] of ptr_t;
    done:        array[port_t] of boolean;
    fresh:       mask_t;

    rd:          read_t;
    stage:       read_t;
    cap:         read_t;
    issued:      mask_t;
    release:     mask_t;

    outstanding: count_t;
    credit:      boolean;
  end;

  grant_t: record
    held:   boolean;
    source: fifo_t;
  end;

  egress_t: record
    expect_packet: array[fifo_t] of next_t;
    expect_seq:    array[fifo_t] of seq_t;
    busy:          boolean;
    busy_source:   fifo_t;
  end;

var
  sender: array[fifo_t] of sender_t;
  fifo:   array[fifo_t] of fifo_state_t;
  grant:  array[port_t] of grant_t;
  egress: array[port_t] of egress_t;

  -- Senders finish their packets, every egress port takes flits
  draining: boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function inc(p: ptr_t): ptr_t;
begin
  return (p + 1) % WRAP;
end;

function entry(p: ptr_t): entry_t;
begin
  return p % ENTRIES;
end;

function used(i: fifo_t): count_t;
begin
  return (fifo[i].wr_ptr + WRAP - fifo[i].base) % WRAP;
end;

-- Credits held by the sender, as a pulse, or as a flit in the write register
function in_flight(i: fifo_t): count_t;
begin
  return sender[i].credits + (fifo[i].credit ? 1 : 0) +
         ((fifo[i].wr.valid | fifo[i].wr.discard) ? 1 : 0);
end;

-- Position a at or behind b, for positions less than the depth apart
function not_ahead(a: ptr_t; b: ptr_t): boolean;
begin
  return (b + WRAP - a) % WRAP < ENTRIES;
end;

-- Plan codes: 0-3 end after 1-4 flits, 4-6 cut after 1-3 flits, 7 over-long
function plan_ending(code: 0..PLANS-1): ending_t;
begin
  if code < 4 then
    return ENDED;
  elsif code < 7 then
    return CUT;
  end;
  return LONG;
end;

function plan_length(code: 0..PLANS-1): 0..ENTRIES+1;
begin
  if code < 4 then
    return code + 1;
  elsif code < 7 then
    return code - 3;
  end;
  return ENTRIES + 1;
end;

-- The sender has a credit and a flit left to send
function can_send(i: fifo_t): boolean;
var k: 0..PACKETS;
begin
  if sender[i].credits = 0 then
    return false;
  end;
  if !sender[i].inside then
    return sender[i].next < sender[i].packets;
  end;
  k := sender[i].next - 1;
  return sender[i].sent < sender[i].plan[k].length |
         (sender[i].plan[k].ending = CUT & sender[i].next < sender[i].packets);
end;

function expected_stored(l: plan_t): seq_t;
begin
  if l.timed then
    return l.kept;
  end;
  if l.ending = LONG then
    return ENTRIES - 1;
  end;
  return l.length;
end;

-- Egress check: per source, packets in order, flits in order, exactly once,
-- and no packet interleaved with another on one port
procedure deliver(d: port_t; i: fifo_t; c: read_t);
var l: plan_t;
begin
  if egress[d].busy & egress[d].busy_source != i then
    error "two packets interleaved on one egress port";
  end;
  if c.packet < egress[d].expect_packet[i] then
    error "packet delivered twice";
  end;
  for j: packet_t do
    if j >= egress[d].expect_packet[i] & j < c.packet &
       sender[i].plan[j].started & !sender[i].plan[j].drop &
       sender[i].plan[j].mask[d] then
      error "packet skipped";
    end;
  end;
  if c.packet > egress[d].expect_packet[i] then
    if egress[d].expect_seq[i] != 0 then
      error "packet left unfinished";
    end;
    egress[d].expect_packet[i] := c.packet;
  end;
  if c.seq != egress[d].expect_seq[i] then
    error "flit out of order or repeated";
  end;
  if c.sop != (c.seq = 0) then
    error "start flag on the wrong flit";
  end;

  l := sender[i].plan[c.packet];
  if l.drop | !l.mask[d] then
    error "flit sent to a port outside the mask";
  end;
  if c.token then
    if l.ending = ENDED & !l.timed then
      error "abort of a packet that ended normally";
    end;
    if c.seq != expected_stored(l) then
      error "abort token at the wrong place";
    end;
  elsif c.eop then
    if l.ending != ENDED | l.timed | c.seq + 1 != l.length then
      error "end flit at the wrong place";
    end;
  elsif c.seq + 1 >= expected_stored(l) & l.ending = ENDED & !l.timed then
    error "end flag missing";
  elsif c.seq >= expected_stored(l) then
    error "flit past the stored part of the packet";
  end;

  if c.eop | c.token then
    egress[d].expect_packet[i] := c.packet + 1;
    egress[d].expect_seq[i] := 0;
    egress[d].busy := false;
    undefine egress[d].busy_source;
  else
    egress[d].expect_seq[i] := c.seq + 1;
    egress[d].busy := true;
    egress[d].busy_source := i;
  end;
end;

procedure set_plan(i: fifo_t; k: packet_t; code: 0..PLANS-1; mask: 0..MASKS-1);
begin
  sender[i].plan[k].started := false;
  sender[i].plan[k].timed := false;
  undefine sender[i].plan[k].kept;
  sender[i].plan[k].ending := plan_ending(code);
  sender[i].plan[k].length := plan_length(code);
  sender[i].plan[k].drop := mask = 3;
  for d: port_t do
    sender[i].plan[k].mask[d] := mask = 0 | (mask = 1 & d = 0) | (mask = 2 & d = 1);
  end;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
  r.token := false;
  for d: port_t do
    r.dest[d] := false;
  end;
end;

function busy_read(r: read_t): boolean;
begin
  return r.valid | r.token;
end;

-- ----------------------------------------------------------------------------
-- One ingress FIFO for one cycle
-- ----------------------------------------------------------------------------

-- A packet open at the framing stage and no flit there
function can_close(i: fifo_t): boolean;
begin
  return fifo[i].front_open & !fifo[i].wr.valid & !fifo[i].wr.discard;
end;

procedure fifo_cycle(i: fifo_t; pin: flit_t; ok: mask_t; close: boolean;
                     var issue_out: mask_t);
var f:        fifo_state_t;
    h:        descriptor_t;
    present:  boolean;
    req:      mask_t;
    at_end:   mask_t;
    cand:     mask_t;
    serve:    mask_t;
    want:     boolean;
    issue:    boolean;
    chosen:   ptr_t;
    token:    boolean;
    last:     boolean;
    advance:  boolean;
    low:      ptr_t;
    lowest:   boolean;
    credit:   boolean;
    tail:     desc_t;
    open_at:  desc_t;
    arrived:  boolean;
    alloc:    boolean;
    r:        read_t;
begin
  f := fifo[i];

  -- Head packet and requests
  present := f.descs > 0;
  if present then
    h := f.desc[f.head];
  else
    undefine h;
  end;
  for d: port_t do
    req[d] := present & h.filled & !h.drop & h.mask[d] & !f.done[d];
    at_end[d] := present & f.pointer[d] = h.bound;
  end;

  -- Read rule: furthest-behind candidate, one read for every equal pointer
  for d: port_t do
    cand[d] := req[d] & grant[d].held & grant[d].source = i & ok[d] &
               (!at_end[d] | h.abort);
  end;
  want := false;
  for d: port_t do
    serve[d] := cand[d] &
                forall e: port_t do e = d | !cand[e] | not_ahead(f.pointer[d], f.pointer[e]) end;
    if serve[d] then
      want := true;
      chosen := f.pointer[d];
    end;
  end;
  issue := want & !pin.valid;
  if want then
    token := h.abort & chosen = h.bound;
    last := token | (h.closed & !h.abort & inc(chosen) = h.bound);
  else
    token := false;
    last := false;
  end;

  -- Head frees on its last read, or at once when dropped and closed
  advance := present & h.filled &
             ((h.drop & h.closed) |
              (!h.drop &
               forall d: port_t do
                 !h.mask[d] | f.done[d] | (issue & serve[d] & last)
               end));

  -- Retire point: the lowest position that the head packet still wants. A
  -- head that is not filled or is dropped holds its entries until it frees.
  if !present then
    low := f.wr_ptr;
  elsif !h.filled | h.drop then
    low := h.first;
  else
    low := 0;
    for d: port_t do
      lowest := req[d] &
                forall e: port_t do
                  e = d | !req[e] | (e < d & !not_ahead(f.pointer[e], f.pointer[d])) |
                  (e > d & not_ahead(f.pointer[d], f.pointer[e]))
                end;
      if lowest then
        low := f.pointer[d];
      end;
    end;
  end;

  credit := used(i) + f.outstanding < ENTRIES & f.descs + f.outstanding < DESCS;

  -- Write register and read register both drive the macro in this cycle
  if f.wr.valid & f.rd.valid then
    error "read and write in the same macro cycle";
  end;

  -- Capture register from the macro stage
  fifo[i].cap := f.stage;

  -- Macro stage: the read takes the macro at this edge
  fifo[i].stage := f.rd;
  if f.rd.valid then
    if !f.mem[entry(f.rd.addr)].live then
      error "read of an entry that has retired";
    end;
    fifo[i].stage.packet := f.mem[entry(f.rd.addr)].packet;
    fifo[i].stage.seq := f.mem[entry(f.rd.addr)].seq;
  end;

  -- Read register, pointers and done bits
  if issue then
    r.valid := !token;
    r.token := token;
    r.dest := serve;
    r.addr := chosen;
    r.sop := exists d: port_t do serve[d] & f.fresh[d] end;
    r.eop := last;
    r.packet := h.packet;
    r.seq := (chosen + WRAP - h.first) % WRAP;
    fifo[i].rd := r;
    for d: port_t do
      if serve[d] then
        if !token then
          fifo[i].pointer[d] := inc(chosen);
        end;
        fifo[i].done[d] := last;
        fifo[i].fresh[d] := false;
      end;
    end;
    fifo[i].issued := serve;
    for d: port_t do
      fifo[i].release[d] := serve[d] & last;
    end;
  else
    clear_read(fifo[i].rd);
    for d: port_t do
      fifo[i].issued[d] := false;
      fifo[i].release[d] := false;
    end;
  end;
  issue_out := fifo[i].issued;

  if advance then
    fifo[i].head := (f.head + 1) % DESCS;
    for d: port_t do
      fifo[i].pointer[d] := h.bound;
      fifo[i].done[d] := false;
      fifo[i].fresh[d] := true;
    end;
    undefine fifo[i].desc[f.head];
  end;

  -- Retire up to the registered low-water position
  if (low + WRAP - f.base) % WRAP > used(i) then
    error "retire point outside the written entries";
  end;
  for e: entry_t do
    if e < (low + WRAP - f.base) % WRAP then
      fifo[i].mem[(f.base + e) % ENTRIES].live := false;
      undefine fifo[i].mem[(f.base + e) % ENTRIES].packet;
      undefine fifo[i].mem[(f.base + e) % ENTRIES].seq;
    end;
  end;
  fifo[i].base := low;

  -- Write side: the write register takes the macro at this edge
  tail := (f.head + f.descs) % DESCS;
  open_at := (f.head + f.descs + DESCS - 1) % DESCS;
  alloc := f.wr.valid & f.wr.sop;
  if f.wr.abort | close then
    if !f.open then
      error "abort with no open packet";
    end;
    fifo[i].desc[open_at].closed := true;
    fifo[i].desc[open_at].abort := true;
    fifo[i].open := false;
  end;
  if f.wr.valid then
    if f.mem[entry(f.wr_ptr)].live then
      error "write finds the FIFO full";
    end;
    fifo[i].mem[entry(f.wr_ptr)].live := true;
    fifo[i].mem[entry(f.wr_ptr)].packet := f.wr.packet;
    fifo[i].mem[entry(f.wr_ptr)].seq := f.wr.seq;
    fifo[i].wr_ptr := inc(f.wr_ptr);
  end;
  if alloc then
    if f.descs = DESCS then
      error "start flit finds no descriptor";
    end;
    fifo[i].desc[tail].first := f.wr_ptr;
    fifo[i].desc[tail].bound := inc(f.wr_ptr);
    fifo[i].desc[tail].closed := f.wr.eop;
    fifo[i].desc[tail].abort := false;
    fifo[i].desc[tail].filled := false;
    fifo[i].desc[tail].drop := false;
    for d: port_t do
      fifo[i].desc[tail].mask[d] := false;
    end;
    fifo[i].desc[tail].packet := f.wr.packet;
    fifo[i].open := !f.wr.eop;
  elsif f.wr.valid then
    if !f.open then
      error "flit with no open packet reached the write stage";
    end;
    fifo[i].desc[open_at].bound := inc(f.wr_ptr);
    if f.wr.eop then
      fifo[i].desc[open_at].closed := true;
      fifo[i].open := false;
    end;
  end;
  fifo[i].descs := f.descs - (advance ? 1 : 0) + (alloc ? 1 : 0);

  -- Header result two cycles after the write, then the fill
  fifo[i].header[0].valid := alloc;
  if alloc then
    fifo[i].header[0].packet := f.wr.packet;
  else
    undefine fifo[i].header[0].packet;
  end;
  fifo[i].header[1] := f.header[0];
  if f.header[1].valid then
    fifo[i].desc[f.fill].filled := true;
    fifo[i].desc[f.fill].drop := sender[i].plan[f.header[1].packet].drop;
    fifo[i].desc[f.fill].mask := sender[i].plan[f.header[1].packet].mask;
    fifo[i].fill := (f.fill + 1) % DESCS;
  end;

  -- Credit counters
  arrived := f.wr.valid | f.wr.discard;
  fifo[i].outstanding := f.outstanding + (credit ? 1 : 0) - (arrived ? 1 : 0);
  fifo[i].credit := credit;

  -- Time-out close, ahead of the flit now on the pins
  if close then
    if (f.desc[open_at].bound + WRAP - f.desc[open_at].first) % WRAP != f.front_count then
      error "framing stage and open descriptor disagree at the close";
    end;
    sender[i].plan[f.desc[open_at].packet].timed := true;
    sender[i].plan[f.desc[open_at].packet].kept := f.front_count;
    fifo[i].front_open := false;
    fifo[i].front_count := 0;
  end;

  -- Ingress front: framing rules into the write register
  fifo[i].wr.valid := false;
  fifo[i].wr.sop := false;
  fifo[i].wr.eop := false;
  fifo[i].wr.abort := false;
  fifo[i].wr.discard := false;
  undefine fifo[i].wr.packet;
  undefine fifo[i].wr.seq;
  if pin.valid then
    fifo[i].wr.packet := pin.packet;
    fifo[i].wr.seq := pin.seq;
    if pin.sop then
      fifo[i].wr.abort := fifo[i].front_open;
      fifo[i].wr.valid := true;
      fifo[i].wr.sop := true;
      fifo[i].wr.eop := pin.eop;
      fifo[i].front_open := !pin.eop;
      fifo[i].front_count := 1;
    elsif !fifo[i].front_open then
      fifo[i].wr.discard := true;
    elsif fifo[i].front_count = ENTRIES - 1 & !pin.eop then
      fifo[i].wr.abort := true;
      fifo[i].wr.discard := true;
      fifo[i].front_open := false;
      fifo[i].front_count := 0;
    else
      fifo[i].wr.valid := true;
      fifo[i].wr.eop := pin.eop;
      fifo[i].front_open := !pin.eop;
      fifo[i].front_count := fifo[i].front_count + 1;
    end;
    if !fifo[i].front_open then
      fifo[i].front_count := 0;
    end;
  end;
end;

-- Every packet delivered and the FIFOs empty
function quiet(): boolean;
begin
  return forall i: fifo_t do
    sender[i].next = sender[i].packets & !sender[i].inside &
    fifo[i].descs = 0 & used(i) = 0 & !fifo[i].wr.valid &
    !busy_read(fifo[i].rd) & !busy_read(fifo[i].stage) & !busy_read(fifo[i].cap) &
    forall d: port_t do forall k: packet_t do
      !sender[i].plan[k].started | sender[i].plan[k].drop |
      !sender[i].plan[k].mask[d] | egress[d].expect_packet[i] > k
    end end
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- Packet plans are fixed at reset. FIFO 0 sends a multicast packet of
-- 4 flits, cut short after 3, or over-long, and then one flit to port 1
-- or dropped. FIFO 1 sends a multicast packet of 4 flits. Its
-- over-long plan is left out to make room for the time-out.
ruleset first0: 1..3 do
ruleset mask0: 2..MASKS-1 do
startstate "reset"
begin
  set_plan(0, 0, (first0 = 0 ? 1 : (first0 = 1 ? 3 : (first0 = 2 ? 6 : 7))), 0);
  set_plan(0, 1, 0, mask0);
  set_plan(1, 0, 3, 0);
  undefine sender[1].plan[1];
  sender[1].plan[1].started := false;
  sender[0].packets := 2;
  sender[1].packets := 1;
  for i: fifo_t do
    sender[i].credits := 0;
    sender[i].next := 0;
    sender[i].inside := false;
    sender[i].sent := 0;

    fifo[i].front_open := false;
    fifo[i].front_count := 0;
    undefine fifo[i].wr;
    fifo[i].wr.valid := false;
    fifo[i].wr.sop := false;
    fifo[i].wr.eop := false;
    fifo[i].wr.abort := false;
    fifo[i].wr.discard := false;
    for s := 0 to 1 do
      fifo[i].header[s].valid := false;
      undefine fifo[i].header[s].packet;
    end;
    fifo[i].wr_ptr := 0;
    fifo[i].base := 0;
    for e: entry_t do
      undefine fifo[i].mem[e];
      fifo[i].mem[e].live := false;
    end;
    undefine fifo[i].desc;
    fifo[i].head := 0;
    fifo[i].descs := 0;
    fifo[i].fill := 0;
    fifo[i].open := false;
    for d: port_t do
      fifo[i].pointer[d] := 0;
      fifo[i].done[d] := false;
      fifo[i].issued[d] := false;
      fifo[i].release[d] := false;
      fifo[i].fresh[d] := true;
    end;
    clear_read(fifo[i].rd);
    clear_read(fifo[i].stage);
    clear_read(fifo[i].cap);
    fifo[i].outstanding := 0;
    fifo[i].credit := false;
  end;
  for d: port_t do
    grant[d].held := false;
    undefine grant[d].source;
    for i: fifo_t do
      egress[d].expect_packet[i] := 0;
      egress[d].expect_seq[i] := 0;
    end;
    egress[d].busy := false;
    undefine egress[d].busy_source;
  end;
  draining := false;
end;
end; end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

-- Inputs per cycle: whether each sender sends, space_ok of egress port 1
-- and the source each arbiter prefers. Port 0 always takes flits.
ruleset send0: boolean do
ruleset send1: boolean do
ruleset ok1: boolean do
ruleset pick0: fifo_t do
ruleset pick1: fifo_t do
ruleset close0: boolean do
  rule "clock"
    (!send0 | can_send(0)) & (!send1 | can_send(1)) & (!close0 | can_close(0)) &
    (draining -> send0 = can_send(0) & send1 = can_send(1) & ok1)
  ==>
  var pin:        array[fifo_t] of flit_t;
      ok:         mask_t;
      pick:       array[port_t] of fifo_t;
      issued:     array[fifo_t] of mask_t;
      req:        array[fifo_t] of mask_t;
      release:    array[fifo_t] of mask_t;
      was_issued: array[fifo_t] of mask_t;
      old:        array[port_t] of grant_t;
      k:          packet_t;
      n:          0..FIFOS;
  begin
    ok[0] := true;
    ok[1] := ok1;
    pick[0] := pick0;
    pick[1] := pick1;

    -- Senders drive the pins
    for i: fifo_t do
      undefine pin[i];
      pin[i].valid := (i = 0 ? send0 : send1);
      if pin[i].valid then
        if sender[i].inside & sender[i].sent < sender[i].plan[sender[i].next - 1].length then
          k := sender[i].next - 1;
          pin[i].sop := false;
          pin[i].seq := sender[i].sent;
          sender[i].sent := sender[i].sent + 1;
        else
          k := sender[i].next;
          sender[i].plan[k].started := true;
          sender[i].next := k + 1;
          pin[i].sop := true;
          pin[i].seq := 0;
          sender[i].sent := 1;
        end;
        pin[i].packet := k;
        pin[i].eop := sender[i].plan[k].ending != CUT &
                      sender[i].sent = sender[i].plan[k].length;
        sender[i].inside := !pin[i].eop;
        sender[i].credits := sender[i].credits - 1;
      end;
      if fifo[i].credit then
        if sender[i].credits = ENTRIES then
          error "sender holds more credits than entries";
        end;
        sender[i].credits := sender[i].credits + 1;
      end;
    end;

    -- Deliveries at the capture register, at most one source per port
    for d: port_t do
      n := 0;
      for i: fifo_t do
        if busy_read(fifo[i].cap) & fifo[i].cap.dest[d] then
          n := n + 1;
          deliver(d, i, fifo[i].cap);
        end;
      end;
      if n > 1 then
        error "two FIFOs captured a flit for one egress port";
      end;
    end;

    -- Requests and releases seen by the arbiters in this cycle
    for i: fifo_t do
      for d: port_t do
        req[i][d] := fifo[i].descs > 0 & fifo[i].desc[fifo[i].head].filled &
                     !fifo[i].desc[fifo[i].head].drop &
                     fifo[i].desc[fifo[i].head].mask[d] & !fifo[i].done[d];
        release[i][d] := fifo[i].release[d];
      end;
    end;
    old := grant;
    for i: fifo_t do
      was_issued[i] := fifo[i].issued;
    end;

    -- space_ok also holds off a read for a port read in the last cycle
    for d: port_t do
      ok[d] := ok[d] & !exists i: fifo_t do was_issued[i][d] end;
    end;

    for i: fifo_t do
      fifo_cycle(i, pin[i], ok, i = 0 & close0, issued[i]);
    end;

    -- Pacing: one read per egress port in two cycles, across FIFOs too
    for d: port_t do
      if (exists i: fifo_t do issued[i][d] end) &
         (exists j: fifo_t do was_issued[j][d] end) then
        error "two reads for one egress port in consecutive cycles";
      end;
    end;

    -- Arbiters: packet lock, new grant in the cycle the release is seen
    for d: port_t do
      if old[d].held & release[old[d].source][d] then
        grant[d].held := false;
        undefine grant[d].source;
      end;
      if !grant[d].held then
        if req[pick[d]][d] then
          grant[d].held := true;
          grant[d].source := pick[d];
        elsif req[1 - pick[d]][d] then
          grant[d].held := true;
          grant[d].source := 1 - pick[d];
        end;
      end;
    end;
  end;
end; end; end; end; end; end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "outstanding counts every credit held, pulsed or arriving"
  forall i: fifo_t do
    fifo[i].outstanding = in_flight(i)
  end;

invariant "credits never exceed free entries"
  forall i: fifo_t do
    used(i) + fifo[i].outstanding <= ENTRIES
  end;

invariant "credits never exceed free descriptors"
  forall i: fifo_t do
    fifo[i].descs + fifo[i].outstanding <= DESCS
  end;

invariant "a reader stays between the retire point and the write pointer"
  forall i: fifo_t do forall d: port_t do
    fifo[i].descs = 0 | fifo[i].desc[fifo[i].head].drop |
    (fifo[i].desc[fifo[i].head].filled & !fifo[i].desc[fifo[i].head].mask[d]) |
    (fifo[i].pointer[d] + WRAP - fifo[i].base) % WRAP <= used(i)
  end end;

-- Deadlock. From any state the environment may turn helpful, after which
-- only the arbiters still choose. The verifier runs with stuttering
-- detection, so a draining state that the clock leaves unchanged, short
-- of delivering everything, is reported as a deadlock.
rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & quiet()
==>
begin
  draining := false;
end;

-- Time-out cases that must be reached
function in_ring(i: fifo_t; x: desc_t): boolean;
begin
  return (x + DESCS - fifo[i].head) % DESCS < fifo[i].descs;
end;

cover "flit in the pin register at the close dropped as a stray"
  fifo[0].wr.discard & !fifo[0].wr.abort &
  sender[0].plan[fifo[0].wr.packet].timed &
  fifo[0].wr.seq = sender[0].plan[fifo[0].wr.packet].kept;

cover "start flit right behind a time-out close"
  fifo[0].wr.valid & fifo[0].wr.sop & fifo[0].wr.packet = 1 &
  !fifo[0].wr.abort & sender[0].plan[0].timed;

cover "time-out close ahead of the header result"
  exists x: desc_t do
    in_ring(0, x) & fifo[0].desc[x].abort & !fifo[0].desc[x].filled &
    sender[0].plan[fifo[0].desc[x].packet].timed
  end;

cover "time-out close with port 0 done and port 1 behind"
  fifo[0].descs > 0 & fifo[0].desc[fifo[0].head].abort &
  fifo[0].desc[fifo[0].head].filled & fifo[0].desc[fifo[0].head].mask[1] &
  sender[0].plan[fifo[0].desc[fifo[0].head].packet].timed &
  fifo[0].done[0] & !fifo[0].done[1] &
  fifo[0].pointer[1] != fifo[0].desc[fifo[0].head].bound;
