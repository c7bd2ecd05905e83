-- Descriptor store, cycle model

const
  QUEUES: 2;
  BANKS: 2;
  DESCRIPTORS: 5;
  PER_BANK: 3;
  WRITE_DEPTH: 3;
  WRITE_HIGH: 2;
  PREFETCH_DEPTH: 1;
  HOLD_DEPTH: 1;
  SEQUENCES: 4;

  -- Set to false to let a release link onto a free list whose pop is in flight
  RELEASE_HOLD: true;

type
  Queue: 0..QUEUES-1;
  QueueOption: 0..QUEUES;
  Bank: 0..BANKS-1;
  Descriptor: 0..DESCRIPTORS-1;
  Link: 0..DESCRIPTORS;
  Sequence: 0..SEQUENCES-1;
  Length: 0..DESCRIPTORS;

  Word: record
    next: Link;
    data: Sequence;
  end;

  WriteEntry: record
    index: Descriptor;
    word: Word;
  end;

  WriteQueue: record
    count: 0..WRITE_DEPTH;
    entry: array [0..WRITE_DEPTH-1] of WriteEntry;
  end;

  Prefetch: record
    count: 0..PREFETCH_DEPTH;
    entry: array [0..PREFETCH_DEPTH-1] of Descriptor;
  end;

  Hold: record
    count: 0..HOLD_DEPTH;
    entry: array [0..HOLD_DEPTH-1] of Descriptor;
  end;

  Pop: record
    busy: boolean;
    index: Descriptor;
    next: Link;
  end;

  EastQueue: record
    head: Descriptor;
    packets: Length;
    cached: boolean;
    word: Word;
  end;

  Refill: record
    busy: boolean;
    queue: Queue;
    word: Word;
  end;

var
  memory: array [Descriptor] of Word;
  writes: array [Bank] of WriteQueue;
  free_head: array [Bank] of Link;
  fresh: array [Bank] of 0..PER_BANK;
  prefetch: array [Bank] of Prefetch;
  pop: array [Bank] of Pop;
  hold: array [Bank] of Hold;
  tail: array [Queue] of Descriptor;
  notice: QueueOption;
  east: array [Queue] of EastQueue;
  refill: Refill;
  egress: array [Descriptor] of boolean;

  -- reference state, not hardware
  length: array [Queue] of Length;
  expected: array [Queue] of Sequence;

function bank_of(d: Descriptor): Bank;
begin
  return d % BANKS;
end;

-- Return the word a read sees: the youngest queued write, else the array
function logical(d: Descriptor): Word;
var
  w: Word;
  b: Bank;
begin
  b := bank_of(d);
  w := memory[d];
  for i: 0..WRITE_DEPTH-1 do
    if i < writes[b].count then
      if writes[b].entry[i].index = d then
        w := writes[b].entry[i].word;
      end;
    end;
  end;
  return w;
end;

function queued(d: Descriptor): boolean;
var
  b: Bank;
begin
  b := bank_of(d);
  for i: 0..WRITE_DEPTH-1 do
    if i < writes[b].count then
      if writes[b].entry[i].index = d then
        return true;
      end;
    end;
  end;
  return false;
end;

function next_of(d: Descriptor): Link;
var
  w: Word;
begin
  w := logical(d);
  return w.next;
end;

function blocked(b: Bank): boolean;
begin
  return writes[b].count >= WRITE_HIGH;
end;

function prefetched(): boolean;
begin
  for b: Bank do
    if prefetch[b].count > 0 then
      return true;
    end;
  end;
  return false;
end;

function enqueue_ready(): boolean;
begin
  for b: Bank do
    if blocked(b) then
      return false;
    end;
  end;
  return prefetched();
end;

function pick_ready(q: Queue): boolean;
begin
  if !east[q].cached then
    return false;
  end;
  if east[q].packets > 1 & blocked(bank_of(east[q].word.next)) then
    return false;
  end;
  return true;
end;

procedure write_push(b: Bank; d: Descriptor; w: Word);
begin
  assert writes[b].count < WRITE_DEPTH "write queue overflow";
  undefine memory[d];
  writes[b].entry[writes[b].count].index := d;
  writes[b].entry[writes[b].count].word := w;
  writes[b].count := writes[b].count + 1;
end;

procedure prefetch_push(b: Bank; d: Descriptor);
begin
  assert prefetch[b].count < PREFETCH_DEPTH "prefetch overflow";
  prefetch[b].entry[prefetch[b].count] := d;
  prefetch[b].count := prefetch[b].count + 1;
end;

procedure hold_push(b: Bank; d: Descriptor);
begin
  assert hold[b].count < HOLD_DEPTH "hold overflow";
  hold[b].entry[hold[b].count] := d;
  hold[b].count := hold[b].count + 1;
end;

-- Link a released index onto its free list with one write
procedure link(b: Bank; d: Descriptor; head: Link);
var
  w: Word;
begin
  w.next := head;
  undefine w.data;
  write_push(b, d, w);
  free_head[b] := d;
end;

startstate
begin
  undefine memory;
  undefine writes;
  undefine prefetch;
  undefine hold;
  undefine pop;
  undefine refill;
  for b: Bank do
    writes[b].count := 0;
    free_head[b] := DESCRIPTORS;
    fresh[b] := 1;
    prefetch[b].count := 0;
    hold[b].count := 0;
    pop[b].busy := false;
  end;
  refill.busy := false;
  notice := QUEUES;
  for q: Queue do
    tail[q] := q;
    east[q].head := q;
    east[q].packets := 0;
    east[q].cached := false;
    undefine east[q].word;
    length[q] := 0;
    expected[q] := 0;
  end;
  for d: Descriptor do
    egress[d] := false;
  end;
end;

ruleset enqueue: QueueOption; pick: QueueOption; release: Link do
rule "cycle"
  (enqueue = QUEUES | enqueue_ready()) &
  (pick = QUEUES | pick_ready(pick)) &
  (release = DESCRIPTORS | egress[release])
==>
var
  head_start: array [Bank] of Link;
  count_start: array [Bank] of 0..PREFETCH_DEPTH;
  returning: array [Bank] of boolean;
  returned: array [Bank] of Pop;
  read_bank: array [Bank] of boolean;
  issue_pop: array [Bank] of boolean;
  pop_word: array [Bank] of Word;
  room: array [Bank] of 0..PREFETCH_DEPTH;
  held: array [Bank] of 0..HOLD_DEPTH;
  refill_queue: QueueOption;
  refill_index: Descriptor;
  refill_word: Word;
  arriving: QueueOption;
  returning_refill: Refill;
  head: Descriptor;
  placeholder: Descriptor;
  source: Bank;
  w: Word;
  d: Descriptor;
  b: Bank;
begin
  -- Capture registers at the start of the cycle
  for x: Bank do
    head_start[x] := free_head[x];
    count_start[x] := prefetch[x].count;
    returning[x] := pop[x].busy;
    returned[x] := pop[x];
    read_bank[x] := false;
    issue_pop[x] := false;
    undefine pop_word[x];
  end;
  arriving := notice;
  returning_refill := refill;

  -- Choose the refill read: the pick's own refill first, else an empty head cache
  refill_queue := QUEUES;
  undefine refill_index;
  if pick != QUEUES & east[pick].packets > 1 then
    refill_queue := pick;
    refill_index := east[pick].word.next;
  else
    for q: Queue do
      if refill_queue = QUEUES & !east[q].cached & east[q].packets > 0 &
         !(refill.busy & refill.queue = q) & !blocked(bank_of(east[q].head)) then
        refill_queue := q;
        refill_index := east[q].head;
      end;
    end;
  end;
  undefine refill_word;
  if refill_queue != QUEUES then
    read_bank[bank_of(refill_index)] := true;
    refill_word := logical(refill_index);
    cover "refill read answered from a write queue" queued(refill_index);
  end;
  cover "enqueue while the head refill is in flight"
    enqueue != QUEUES & refill.busy & refill.queue = enqueue;
  cover "refill deferred for a blocked bank"
    exists q: Queue do
      !east[q].cached & east[q].packets > 0 & blocked(bank_of(east[q].head))
    endexists;

  -- Drain one held release where no pop is in flight
  for x: Bank do
    room[x] := PREFETCH_DEPTH - count_start[x] - (returning[x] ? 1 : 0);
    held[x] := hold[x].count;
    if RELEASE_HOLD & held[x] > 0 & !returning[x] then
      d := hold[x].entry[0];
      for i: 0..HOLD_DEPTH-1 do
        if i + 1 < HOLD_DEPTH then
          hold[x].entry[i] := hold[x].entry[i+1];
        end;
      end;
      undefine hold[x].entry[HOLD_DEPTH-1];
      hold[x].count := hold[x].count - 1;
      if room[x] > 0 then
        prefetch_push(x, d);
        room[x] := room[x] - 1;
      else
        link(x, d, head_start[x]);
        cover "held release linked onto the free list" true;
      end;
    end;
  end;

  -- Route the release to the prefetch FIFO when it has room, else hold or link it
  if release != DESCRIPTORS then
    b := bank_of(release);
    egress[release] := false;
    if RELEASE_HOLD & held[b] > 0 then
      hold_push(b, release);
    elsif room[b] > 0 then
      prefetch_push(b, release);
      room[b] := room[b] - 1;
    elsif RELEASE_HOLD & returning[b] then
      hold_push(b, release);
      cover "release held behind a pop in flight" true;
    else
      link(b, release, head_start[b]);
    end;
  end;

  -- Take a fresh index, or pop the free list in an idle bank cycle
  for x: Bank do
    if !returning[x] & held[x] = 0 & room[x] > 0 then
      if x + BANKS * fresh[x] < DESCRIPTORS then
        prefetch_push(x, x + BANKS * fresh[x]);
        fresh[x] := fresh[x] + 1;
      elsif !read_bank[x] & head_start[x] != DESCRIPTORS then
        issue_pop[x] := true;
        read_bank[x] := true;
        pop_word[x] := logical(head_start[x]);
        cover "free-list pop answered from a write queue" queued(head_start[x]);
      end;
    end;
  end;

  -- Return popped links; without the hold a same-cycle link overwrites the head
  for x: Bank do
    if returning[x] then
      prefetch_push(x, returned[x].index);
      if !(release != DESCRIPTORS & bank_of(release) = x & free_head[x] = release) then
        free_head[x] := returned[x].next;
      end;
      pop[x].busy := false;
      undefine pop[x].index;
      undefine pop[x].next;
    end;
    if issue_pop[x] then
      pop[x].busy := true;
      pop[x].index := head_start[x];
      pop[x].next := pop_word[x].next;
    end;
  end;

  -- Retire one queued write in banks without a read
  for x: Bank do
    if !read_bank[x] & writes[x].count > 0 then
      memory[writes[x].entry[0].index] := writes[x].entry[0].word;
      for i: 0..WRITE_DEPTH-1 do
        if i + 1 < WRITE_DEPTH then
          writes[x].entry[i] := writes[x].entry[i+1];
        end;
      end;
      undefine writes[x].entry[WRITE_DEPTH-1];
      writes[x].count := writes[x].count - 1;
    end;
  end;

  -- Allocate a placeholder and write the packet into the old tail
  notice := QUEUES;
  if enqueue != QUEUES then
    head := tail[enqueue];
    source := (bank_of(head) + 1) % BANKS;
    if count_start[source] = 0 then
      source := bank_of(head);
    end;
    placeholder := prefetch[source].entry[0];
    for i: 0..PREFETCH_DEPTH-1 do
      if i + 1 < PREFETCH_DEPTH then
        prefetch[source].entry[i] := prefetch[source].entry[i+1];
      end;
    end;
    prefetch[source].count := prefetch[source].count - 1;
    undefine prefetch[source].entry[prefetch[source].count];
    w.next := placeholder;
    w.data := (expected[enqueue] + length[enqueue]) % SEQUENCES;
    write_push(bank_of(head), head, w);
    tail[enqueue] := placeholder;
    length[enqueue] := length[enqueue] + 1;
    notice := enqueue;
  end;

  -- Count the packet at the east side one cycle later
  if arriving != QUEUES then
    east[arriving].packets := east[arriving].packets + 1;
  end;

  -- Send the cached head to egress
  if pick != QUEUES then
    assert east[pick].word.data = expected[pick] "dequeue out of order";
    d := east[pick].head;
    egress[d] := true;
    undefine memory[d];
    east[pick].head := east[pick].word.next;
    east[pick].cached := false;
    undefine east[pick].word;
    east[pick].packets := east[pick].packets - 1;
    expected[pick] := (expected[pick] + 1) % SEQUENCES;
    length[pick] := length[pick] - 1;
  end;

  -- Fill the head cache from last cycle's read
  if returning_refill.busy then
    east[returning_refill.queue].cached := true;
    east[returning_refill.queue].word := returning_refill.word;
  end;
  if refill_queue != QUEUES then
    refill.busy := true;
    refill.queue := refill_queue;
    refill.word := refill_word;
  else
    refill.busy := false;
    undefine refill.queue;
    undefine refill.word;
  end;
end;
end;

-- Count the holders of every descriptor
function owners_ok(): boolean;
var
  count: array [Descriptor] of 0..DESCRIPTORS*2;
  x: Link;
  steps: 0..DESCRIPTORS+1;
begin
  for d: Descriptor do
    count[d] := egress[d] ? 1 : 0;
  end;
  for b: Bank do
    for i: 0..PREFETCH_DEPTH-1 do
      if i < prefetch[b].count then
        count[prefetch[b].entry[i]] := count[prefetch[b].entry[i]] + 1;
      end;
    end;
    for i: 0..HOLD_DEPTH-1 do
      if i < hold[b].count then
        count[hold[b].entry[i]] := count[hold[b].entry[i]] + 1;
      end;
    end;
    for k: 0..PER_BANK-1 do
      if k >= fresh[b] & b + BANKS * k < DESCRIPTORS then
        count[b + BANKS * k] := count[b + BANKS * k] + 1;
      end;
    end;
    if pop[b].busy then
      count[pop[b].index] := count[pop[b].index] + 1;
      x := pop[b].next;
    else
      x := free_head[b];
    end;
    steps := 0;
    while x != DESCRIPTORS do
      if steps = DESCRIPTORS | bank_of(x) != b then
        return false;
      end;
      count[x] := count[x] + 1;
      x := next_of(x);
      steps := steps + 1;
    end;
  end;
  for q: Queue do
    x := east[q].head;
    steps := 0;
    while x != tail[q] do
      if steps = DESCRIPTORS then
        return false;
      end;
      count[x] := count[x] + 1;
      x := next_of(x);
      steps := steps + 1;
    end;
    count[x] := count[x] + 1;
  end;
  for d: Descriptor do
    if count[d] != 1 then
      return false;
    end;
  end;
  return true;
end;

-- Walk each queue from its east head and compare with enqueue order
function order_ok(): boolean;
var
  x: Descriptor;
  w: Word;
begin
  for q: Queue do
    x := east[q].head;
    for i: 0..DESCRIPTORS-1 do
      if i < length[q] then
        w := logical(x);
        if w.data != (expected[q] + i) % SEQUENCES then
          return false;
        end;
        x := w.next;
      end;
    end;
    if x != tail[q] then
      return false;
    end;
  end;
  return true;
end;

function caches_ok(): boolean;
begin
  for q: Queue do
    if east[q].cached & east[q].word != logical(east[q].head) then
      return false;
    end;
    if east[q].packets + (notice = q ? 1 : 0) != length[q] then
      return false;
    end;
  end;
  if refill.busy then
    if refill.word != logical(east[refill.queue].head) then
      return false;
    end;
  end;
  for b: Bank do
    if pop[b].busy then
      if pop[b].next != next_of(pop[b].index) then
        return false;
      end;
    end;
  end;
  return true;
end;

function quiet(): boolean;
begin
  for q: Queue do
    if length[q] > 0 then
      return false;
    end;
  end;
  for d: Descriptor do
    if egress[d] then
      return false;
    end;
  end;
  for b: Bank do
    if writes[b].count > 0 | pop[b].busy | hold[b].count > 0 then
      return false;
    end;
  end;
  return notice = QUEUES & !refill.busy;
end;

cover "write queue at its high-water mark"
  exists b: Bank do writes[b].count >= WRITE_HIGH endexists;

cover "every descriptor in use"
  !prefetched() & forall b: Bank do free_head[b] = DESCRIPTORS & !pop[b].busy endforall;

invariant "every descriptor has exactly one owner"
  owners_ok();

invariant "queue lists hold packets in enqueue order"
  order_ok();

invariant "head cache and reads in flight match the last write"
  caches_ok();

liveness "store drains to idle"
  quiet();
