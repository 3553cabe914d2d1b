-- Slice lookup pipeline, cycle by cycle

const
  PAGES: 2;
  ENTRIES: 2;
  POOL: 3;
  WAYS: 2;
  FIFO: 2;

  -- The plan's first rules. Set true to run one and record its counterexample.
  -- OLD_STALE_RULE: an invalidation marks stale only entries not yet written.
  -- OLD_FAULT_RULE: a faulting fill leaves its entry open to new requests.
  -- OLD_DRAIN_RULE: a stale entry takes no request, also in the drain (release 1.4).
  -- OLD_FREE_RULE: the drain frees an entry it still offers once no pool slot holds it (release 1.5).
  OLD_STALE_RULE: false;
  OLD_FAULT_RULE: false;
  OLD_DRAIN_RULE: false;
  OLD_FREE_RULE: false;

type
  Page: 0..PAGES-1;
  Entry: 0..ENTRIES-1;
  PoolIndex: 0..POOL-1;
  Way: 0..WAYS-1;
  FifoIndex: 0..FIFO-1;
  Version: 0..1;

  -- One request in R0 to L3; hit and version are set from L2 on
  Stage: record
    valid: boolean;
    page: Page;
    floor: Version;
    before: boolean;
    fault_seen: array [Entry] of boolean;
    read_before_write: array [Entry] of boolean;
    hit: boolean;
    version: Version;
  end;

  EntryState: enum {E_FREE, E_WALKING, E_FILLED, E_INSTALLED};

  MissEntry: record
    state: EntryState;
    stale: boolean;
    drain_match: boolean;
    page: Page;
    walk_version: Version;
    version: Version;
    fault: boolean;
  end;

  PoolSlot: record
    valid: boolean;
    entry: Entry;
    page: Page;
    floor: Version;
    before: boolean;
  end;

  CacheWay: record
    valid: boolean;
    page: Page;
    version: Version;
  end;

  InvalidationState: enum {I_IDLE, I_DRAIN, I_SWEEP};

var
  table: array [Page] of Version;
  req_ready: boolean;
  r0: Stage;
  l1: Stage;
  l2: Stage;
  l3: Stage;
  entries: array [Entry] of MissEntry;
  pool: array [PoolIndex] of PoolSlot;
  ways: array [Way] of CacheWay;
  victim: Way;
  install_queue: array [0..ENTRIES-1] of Entry;
  install_count: 0..ENTRIES;
  fifo: array [FifoIndex] of boolean;
  fifo_count: 0..FIFO;
  inv_state: InvalidationState;
  inv_page: Page;
  drain_pending: boolean;
  head_ready: boolean;

  -- Checker only: the drain freed an entry of the page that it offered
  drain_freed: array [Page] of boolean;

-- Helpers

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.page;
  undefine s.floor;
  undefine s.before;
  undefine s.fault_seen;
  undefine s.read_before_write;
  undefine s.hit;
  undefine s.version;
end;

procedure clear_entry(e: Entry);
begin
  entries[e].state := E_FREE;
  undefine entries[e].stale;
  undefine entries[e].drain_match;
  undefine entries[e].page;
  undefine entries[e].walk_version;
  undefine entries[e].version;
  undefine entries[e].fault;
end;

procedure clear_pool(i: PoolIndex);
begin
  pool[i].valid := false;
  undefine pool[i].entry;
  undefine pool[i].page;
  undefine pool[i].floor;
  undefine pool[i].before;
end;

function in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if r0.valid then n := n + 1; endif;
  if l1.valid then n := n + 1; endif;
  if l2.valid then n := n + 1; endif;
  if l3.valid then n := n + 1; endif;
  return n;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entries[e].state = E_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function free_pool(): 0..POOL;
var n: 0..POOL;
begin
  n := 0;
  for i: PoolIndex do
    if !pool[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function held_by_pool(e: Entry): boolean;
begin
  for i: PoolIndex do
    if pool[i].valid & pool[i].entry = e then return true; endif;
  endfor;
  return false;
end;

-- A parked request can leave once its entry holds a result, before or after the install
function releasable(e: Entry): boolean;
begin
  return entries[e].state = E_FILLED | entries[e].state = E_INSTALLED;
end;

function queued(e: Entry): boolean;
begin
  for k: 0..ENTRIES-1 do
    if k < install_count & install_queue[k] = e then return true; endif;
  endfor;
  return false;
end;

function release_pending(): boolean;
begin
  for i: PoolIndex do
    if pool[i].valid & releasable(pool[i].entry) then return true; endif;
  endfor;
  return false;
end;

-- Live entry that the drain offers: made stale by the current invalidation or
-- allocated in its drain, and not faulted
function offered(e: Entry): boolean;
begin
  return entries[e].state != E_FREE & inv_state = I_DRAIN & entries[e].drain_match;
end;

-- An entry takes a request at L3 when it is live and not stale, or when the drain
-- offers it
function matches(e: Entry; p: Page): boolean;
begin
  return entries[e].state != E_FREE & entries[e].page = p
    & (!entries[e].stale | (offered(e) & !OLD_DRAIN_RULE));
end;

-- Response FIFO write; the data, stale and fault checks
procedure respond(page: Page; floor: Version; before: boolean; result_page: Page; version: Version);
begin
  assert result_page = page "response carries another page's walk";
  assert version >= floor "stale translation after the invalidation";
  assert fifo_count < FIFO "response FIFO overflow";
  fifo[fifo_count] := before;
  fifo_count := fifo_count + 1;
end;

startstate
begin
  for p: Page do
    table[p] := 0;
  endfor;
  req_ready := true;
  clear_stage(r0);
  clear_stage(l1);
  clear_stage(l2);
  clear_stage(l3);
  for e: Entry do
    clear_entry(e);
  endfor;
  for i: PoolIndex do
    clear_pool(i);
  endfor;
  for w: Way do
    ways[w].valid := false;
    undefine ways[w].page;
    undefine ways[w].version;
  endfor;
  victim := 0;
  undefine install_queue;
  install_count := 0;
  undefine fifo;
  fifo_count := 0;
  inv_state := I_IDLE;
  undefine inv_page;
  drain_pending := false;
  head_ready := false;
  for p: Page do
    drain_freed[p] := false;
  endfor;
end;

-- One clock cycle. offer: page requested (PAGES: none). fill: entry whose walk
-- returns (ENTRIES: none). newer: the walk read the changed table. invalidate:
-- page whose table changes and whose invalidation arrives (PAGES: none).
-- hold: req_ready is held low next cycle to make a write or release slot.
ruleset offer: 0..PAGES; rsp_ready: boolean; fill: 0..ENTRIES; fault: boolean; newer: boolean; invalidate: 0..PAGES; hold: boolean do
  rule "cycle"
    (!hold | install_count > 0 | release_pending())
    & (fill = ENTRIES | entries[fill].state = E_WALKING)
    & (fill = ENTRIES | !newer | entries[fill].walk_version < table[entries[fill].page])
    & (fill != ENTRIES | (!fault & !newer))
    & (invalidate = PAGES | (inv_state = I_IDLE & !drain_pending & table[invalidate] = 0))
  ==>
  var accepted: boolean;
  var l3_wrote: boolean;
  var l1_busy: boolean;
  var matched: boolean;
  var allocated: boolean;
  var parked: boolean;
  var written: array [Entry] of boolean;
  var n: 0..ENTRIES;
  var head: Entry;
  var way: Way;
  var found: boolean;
  var next_l2: Stage;
  var reserved: 0..5;
  var loading: boolean;
  begin
    accepted := req_ready & offer != PAGES;
    l3_wrote := false;
    l1_busy := l1.valid;
    for e: Entry do
      written[e] := false;
    endfor;

    -- Response taken
    if rsp_ready & fifo_count > 0 then
      for k: 0..FIFO-2 do
        if k + 1 < fifo_count then
          fifo[k] := fifo[k + 1];
        else
          undefine fifo[k];
        endif;
      endfor;
      undefine fifo[FIFO-1];
      fifo_count := fifo_count - 1;
    endif;

    -- L3: hit response, or miss-table compare and allocate
    if l3.valid then
      if l3.hit then
        respond(l3.page, l3.floor, l3.before, l3.page, l3.version);
        l3_wrote := true;
      else
        matched := false;
        for e: Entry do
          if !matched & matches(e, l3.page) then
            matched := true;
            if entries[e].state = E_WALKING then
              parked := false;
              for i: PoolIndex do
                if !parked & !pool[i].valid then
                  parked := true;
                  pool[i].valid := true;
                  pool[i].entry := e;
                  pool[i].page := l3.page;
                  pool[i].floor := l3.floor;
                  pool[i].before := l3.before;
                endif;
              endfor;
              assert parked "L3 found no free pool slot";
            else
              -- Answered from the entry's stored result
              assert !(entries[e].fault & !l3.fault_seen[e]) "fault answered to a request accepted after the faulting fill";
              respond(l3.page, l3.floor, l3.before, entries[e].page, entries[e].version);
              l3_wrote := true;
            endif;
          endif;
        endfor;
        if !matched then
          -- A request in the drain was accepted before the invalidation, so its page
          -- is walked once, whatever became of the entry that the drain offered
          for e: Entry do
            assert !(entries[e].state = E_WALKING & entries[e].page = l3.page & !entries[e].stale)
              "second walk for a page whose walk is outstanding";
            assert !(offered(e) & entries[e].page = l3.page) "second walk of a page in the drain";
          endfor;
          assert !(inv_state = I_DRAIN & drain_freed[l3.page]) "second walk of a page in the drain";
          allocated := false;
          for e: Entry do
            if !allocated & entries[e].state = E_FREE then
              allocated := true;
              entries[e].state := E_WALKING;
              entries[e].stale := inv_state = I_DRAIN;
              entries[e].drain_match := inv_state = I_DRAIN;
              entries[e].page := l3.page;
              entries[e].walk_version := table[l3.page];
              parked := false;
              for i: PoolIndex do
                if !parked & !pool[i].valid then
                  parked := true;
                  pool[i].valid := true;
                  pool[i].entry := e;
                  pool[i].page := l3.page;
                  pool[i].floor := l3.floor;
                  pool[i].before := l3.before;
                endif;
              endfor;
              assert parked "L3 found no free pool slot";
            endif;
          endfor;
          assert allocated "L3 found no free miss-table entry";
        endif;
      endif;
    endif;

    -- Release slot: an empty L3 writes one parked request's response
    reserved := in_flight();
    if l3.valid then reserved := reserved - 1; endif;
    if accepted then reserved := reserved + 1; endif;
    if !l3.valid & fifo_count + reserved < FIFO then
      found := false;
      for i: PoolIndex do
        if !found & pool[i].valid & releasable(pool[i].entry) then
          found := true;
          respond(pool[i].page, pool[i].floor, pool[i].before, entries[pool[i].entry].page, entries[pool[i].entry].version);
          clear_pool(i);
        endif;
      endfor;
    endif;

    -- SRAM write slot: an empty L1 installs the queue head. The head register
    -- loads in the cycle after a fill is queued, so the install comes two cycles
    -- after the fill at the earliest, and a release can go first.
    loading := !head_ready & install_count > 0;
    if head_ready & !l1_busy & inv_state != I_SWEEP & install_count > 0 then
      head_ready := false;
      head := install_queue[0];
      if entries[head].state = E_FILLED & !entries[head].stale & !entries[head].fault then
        found := false;
        for w: Way do
          if !found & !ways[w].valid then
            found := true;
            way := w;
          endif;
        endfor;
        if !found then
          way := victim;
          victim := (victim + 1) % WAYS;
        endif;
        ways[way].valid := true;
        ways[way].page := entries[head].page;
        ways[way].version := entries[head].version;
        entries[head].state := E_INSTALLED;
        written[head] := true;
        -- Lookups in L2 read the SRAM before this write
        if l2.valid then
          l2.read_before_write[head] := true;
        endif;
      endif;
      for k: 0..ENTRIES-2 do
        if k + 1 < install_count then
          install_queue[k] := install_queue[k + 1];
        else
          undefine install_queue[k];
        endif;
      endfor;
      undefine install_queue[ENTRIES-1];
      install_count := install_count - 1;
    endif;
    if loading then
      head_ready := true;
    endif;

    -- Free entries that no pool slot holds, one cycle after their write, or once the
    -- queue head dropped them. The drain keeps the entries it offers, because a request
    -- accepted before the invalidation can still reach L3 after the entry's install was
    -- dropped.
    for e: Entry do
      if !written[e] & !held_by_pool(e)
         & (entries[e].state = E_INSTALLED
            | (entries[e].state = E_FILLED & (entries[e].stale | entries[e].fault) & !queued(e)))
         & (OLD_FREE_RULE | !offered(e)) then
        if offered(e) then
          drain_freed[entries[e].page] := true;
        endif;
        clear_entry(e);
      endif;
    endfor;

    -- Fill arrives and is written into its entry
    if fill != ENTRIES then
      entries[fill].state := E_FILLED;
      entries[fill].fault := fault;
      if newer then
        entries[fill].version := table[entries[fill].page];
      else
        entries[fill].version := entries[fill].walk_version;
      endif;
      if fault & !OLD_FAULT_RULE then
        entries[fill].stale := true;
        entries[fill].drain_match := false;
      endif;
      assert install_count < ENTRIES "fill queue overflow";
      install_queue[install_count] := fill;
      install_count := install_count + 1;
      if fault then
        if r0.valid then r0.fault_seen[fill] := true; endif;
        if l1.valid then l1.fault_seen[fill] := true; endif;
        if l2.valid then l2.fault_seen[fill] := true; endif;
      endif;
    endif;

    -- Invalidation sweep: pipeline empty, read the set, clear overlapping ways
    if inv_state = I_SWEEP then
      for w: Way do
        if ways[w].valid & ways[w].page = inv_page then
          ways[w].valid := false;
          undefine ways[w].page;
          undefine ways[w].version;
        endif;
      endfor;
      inv_state := I_IDLE;
      undefine inv_page;
    endif;

    -- Pipeline advance; L1's SRAM read gives L2 its hit
    next_l2 := l1;
    if l1.valid then
      next_l2.hit := false;
      for w: Way do
        if !next_l2.hit & ways[w].valid & ways[w].page = l1.page then
          next_l2.hit := true;
          next_l2.version := ways[w].version;
        endif;
      endfor;
      if !next_l2.hit then
        undefine next_l2.version;
      endif;
      for e: Entry do
        next_l2.read_before_write[e] := false;
      endfor;
    endif;
    l3 := l2;
    l2 := next_l2;
    l1 := r0;
    clear_stage(r0);
    if accepted then
      r0.valid := true;
      r0.page := offer;
      r0.floor := table[offer];
      r0.before := false;
      for e: Entry do
        r0.fault_seen[e] := false;
      endfor;
    endif;

    -- Ownership: no lookup that read before an entry's write is past a free
    for e: Entry do
      if entries[e].state = E_FREE then
        assert !(l3.valid & !isundefined(l3.read_before_write[e]) & l3.read_before_write[e]) "entry freed before a lookup that read the SRAM before its write passed L3";
        assert !held_by_pool(e) "entry freed while a pool slot holds it";
      endif;
    endfor;

    -- Invalidation arrives: mark stale, stop lookups, drain
    if invalidate != PAGES then
      table[invalidate] := 1;
      for e: Entry do
        if OLD_STALE_RULE then
          if entries[e].state = E_WALKING | entries[e].state = E_FILLED then
            entries[e].drain_match := !entries[e].stale;
            entries[e].stale := true;
          endif;
        else
          if entries[e].state != E_FREE then
            entries[e].drain_match := !entries[e].stale;
            entries[e].stale := true;
          endif;
        endif;
      endfor;
      if r0.valid then r0.before := true; endif;
      if l1.valid then l1.before := true; endif;
      if l2.valid then l2.before := true; endif;
      if l3.valid then l3.before := true; endif;
      for i: PoolIndex do
        if pool[i].valid then pool[i].before := true; endif;
      endfor;
      for k: FifoIndex do
        if k < fifo_count then fifo[k] := true; endif;
      endfor;
      inv_state := I_DRAIN;
      inv_page := invalidate;
      drain_pending := true;
    endif;

    -- Drained and swept
    if inv_state = I_DRAIN & in_flight() = 0 & invalidate = PAGES then
      inv_state := I_SWEEP;
      for p: Page do
        drain_freed[p] := false;
      endfor;
    endif;

    -- Drained pulse once stale walks filled and earlier responses taken
    if drain_pending & inv_state = I_IDLE then
      found := false;
      for e: Entry do
        if entries[e].state = E_WALKING & entries[e].stale then found := true; endif;
      endfor;
      for i: PoolIndex do
        if pool[i].valid & pool[i].before then found := true; endif;
      endfor;
      for k: FifoIndex do
        if k < fifo_count & fifo[k] then found := true; endif;
      endfor;
      if !found then
        drain_pending := false;
      endif;
    endif;

    -- Registered req_ready from credits, slots and the invalidation
    n := in_flight();
    req_ready := inv_state = I_IDLE
      & !hold
      & free_entries() >= n + 1
      & free_pool() >= n + 1
      & FIFO - fifo_count >= n + 1;
  end;
end;

-- Every request is answered, every walk filled, every invalidation drained
liveness "quiescent"
  !r0.valid & !l1.valid & !l2.valid & !l3.valid
  & fifo_count = 0 & !drain_pending & inv_state = I_IDLE
  & forall i: PoolIndex do !pool[i].valid endforall
  & forall e: Entry do entries[e].state = E_FREE endforall;
