-- ============================================================================
-- mie_pipeline.m
-- Cycle model of the lookup pipeline and write buffer
-- ============================================================================

const
  -- Stream 1 offers only writes to two rows of bank 0, and stream 2 reads of
  -- bank 0 with one miss there. Both are run with more requests.
  REQUESTS   : 4;
  STREAM     : 0;
  CMAX       : 3;
  NODES      : 4;
  LINES      : 5;
  SETS       : 2;
  WAYS       : 2;
  STAGES     : 7;
  WB_SIZE    : 4;
  WAIT_LIMIT : 8;

type
  NodeId     : 0..NODES-1;
  TagValue   : 0..NODES;
  LineId     : 0..LINES-1;
  Slot       : 0..1;
  Ctr        : 0..CMAX;
  SetId      : 0..SETS-1;
  WayId      : 0..WAYS-1;
  StageId    : 0..STAGES-1;
  Seq        : 0..REQUESTS-1;
  TableIndex : 0..REQUESTS-1;
  TableCount : 0..REQUESTS;
  WbIndex    : 0..WB_SIZE-1;
  WbCount    : 0..WB_SIZE;
  Counters   : array [Slot] of Ctr;
  Input      : 0..2*LINES;

  StageKind  : enum { EMPTY, BOOKED, REQUEST };
  Stage      : record
    kind     : StageKind;
    line     : LineId;
    write    : boolean;
    seq      : Seq;
    replay   : boolean;
    parked   : boolean;
    tags     : array [WayId] of TagValue;
    in_table : boolean;
    ahead1   : boolean;
    ahead2   : boolean;
    way      : WayId;
    data     : Counters;
  end;

  -- a bank row half, with the node whose data it holds
  Cell       : record
    value    : Ctr;
    node     : NodeId;
  end;

  WbEntry    : record
    set      : SetId;
    way      : WayId;
    half     : Slot;
    value    : Ctr;
    node     : NodeId;
  end;

  Drained    : record
    valid    : boolean;
    entry    : WbEntry;
  end;

  Parked     : record
    line     : LineId;
    write    : boolean;
    seq      : Seq;
  end;

  WalkPhase  : enum { WALK_IDLE, WALK_CHOOSE, WALK_INVALIDATE, WALK_CLEAR, WALK_READOUT,
                      WALK_TAG, WALK_FETCH, WALK_FILL, WALK_VALID, WALK_REPLAY };
  Walk       : record
    phase    : WalkPhase;
    leaf     : NodeId;
    way      : WayId;
    victim   : NodeId;
    dirty    : boolean;
    half     : Slot;
    wait     : 0..WAIT_LIMIT;
  end;

var
  stage      : array [StageId] of Stage;
  ready      : boolean;
  tag        : array [SetId] of array [WayId] of TagValue;
  valid      : array [SetId] of array [WayId] of boolean;
  dirty      : array [SetId] of array [WayId] of boolean;
  bank       : array [SetId] of array [WayId] of array [Slot] of Cell;
  wb         : array [WbIndex] of WbEntry;
  wb_count   : WbCount;
  drained    : array [SetId] of array [Slot] of Drained;
  table      : array [TableIndex] of Parked;
  table_count: TableCount;
  walk       : Walk;
  book_for_wb: boolean;

  -- reference state
  latest     : array [NodeId] of Counters;
  dram       : array [NodeId] of Counters;
  accepted   : array [LineId] of Seq;
  completed  : array [LineId] of Seq;
  left       : 0..REQUESTS;

-- ============================================================================
-- Geometry
-- ============================================================================

-- Leaves 0 to 2 share set 0 (bank 0) and leaf 3 has set 1 (bank 1). Lines 0
-- and 1 are the two counters of leaf 0, lines 2 to 4 counter 0 of leaves 1 to 3.
function NodeOf(l : LineId) : NodeId;
begin
  if l = 0 then return 0; else return l - 1; endif;
end;

function SlotOf(l : LineId) : Slot;
begin
  if l = 1 then return 1; else return 0; endif;
end;

function SetOf(n : NodeId) : SetId;
begin
  if n = 3 then return 1; else return 0; endif;
end;

function BankOf(s : SetId) : SetId;
begin
  return s;
end;

function StageSet(k : StageId) : SetId;
begin
  return SetOf(NodeOf(stage[k].line));
end;

-- a lookup that holds a set and way from its edge 2 until it leaves
function Holds(k : StageId; s : SetId; v : WayId) : boolean;
begin
  return stage[k].kind = REQUEST & !stage[k].parked & StageSet(k) = s & stage[k].way = v;
end;

function InTable(n : NodeId) : boolean;
begin
  return exists i : TableIndex do i < table_count & NodeOf(table[i].line) = n end;
end;

function WbHolds(s : SetId; v : WayId) : boolean;
begin
  return exists i : WbIndex do i < wb_count & wb[i].set = s & wb[i].way = v end;
end;

function WbHasBank(b : SetId) : boolean;
begin
  return exists i : WbIndex do i < wb_count & BankOf(wb[i].set) = b end;
end;

function WalkNeedsBank(b : SetId) : boolean;
begin
  return (walk.phase = WALK_READOUT | walk.phase = WALK_FILL) & BankOf(SetOf(walk.leaf)) = b;
end;

-- A walk bank access books cycles too, or a stream of lookups to one bank
-- would hold it off for ever.
function WalkNeedsSlot() : boolean;
begin
  return walk.phase = WALK_INVALIDATE | walk.phase = WALK_TAG |
         walk.phase = WALK_READOUT | walk.phase = WALK_FILL |
         (walk.phase = WALK_CLEAR & WbHolds(SetOf(walk.leaf), walk.way)) |
         (walk.phase = WALK_REPLAY & InTable(walk.leaf));
end;

-- ============================================================================
-- Responses, with the reference checks
-- ============================================================================

procedure Respond(l : LineId; seq : Seq; isWrite : boolean; value : Ctr; saturated : boolean);
begin
  assert seq = completed[l] "two requests to one line completed out of order";
  completed[l] := (completed[l] + 1) % REQUESTS;
  if completed[l] = accepted[l] then
    completed[l] := 0;
    accepted[l] := 0;
  endif;
  if isWrite & !saturated then
    assert value = latest[NodeOf(l)][SlotOf(l)] + 1 "write lost an earlier increment";
    latest[NodeOf(l)][SlotOf(l)] := value;
  else
    assert value = latest[NodeOf(l)][SlotOf(l)] "read returned a stale counter";
  endif;
end;

procedure ClearStage(var st : Stage);
begin
  undefine st;
  st.kind := EMPTY;
end;

-- ============================================================================
-- One edge of core_clk
-- ============================================================================

-- Every stage reads the registers as they were before the edge.
procedure Edge(input : Input; walkGoes : boolean);
var old      : array [StageId] of Stage;
    oldWb    : array [WbIndex] of WbEntry;
    oldCount : WbCount;
    oldBank  : array [SetId] of array [WayId] of array [Slot] of Cell;
    oldValid : array [SetId] of array [WayId] of boolean;
    oldReady : boolean;
    oldBook  : boolean;
    oldTable : array [TableIndex] of Parked;
    oldTableCount : TableCount;
    oldDrained : array [SetId] of array [Slot] of Drained;
    value    : Ctr;
    s        : SetId;
    n        : NodeId;
    found    : boolean;
    pick     : TableIndex;
    drain    : WbIndex;
    doDrain  : boolean;
    doWalk   : boolean;
    pending  : 0..WB_SIZE+STAGES;
    replayWrite : boolean;
    oldPhase : WalkPhase;
begin
  old := stage;
  oldWb := wb;
  oldCount := wb_count;
  oldBank := bank;
  oldValid := valid;
  oldReady := ready;
  oldBook := book_for_wb;
  oldTable := table;
  oldDrained := drained;
  oldPhase := walk.phase;
  replayWrite := false;
  oldTableCount := table_count;
  for k : StageId do
    ClearStage(stage[k]);
  end;
  for b : SetId do
    drained[b][1] := drained[b][0];
    undefine drained[b][0];
    drained[b][0].valid := false;
  end;

  -- bank ports that no lookup takes at this edge: walk access or a drain of
  -- the oldest write-buffer entry of that bank
  for b : SetId do
    if !(old[2].kind = REQUEST & !old[2].parked & BankOf(SetOf(NodeOf(old[2].line))) = b) then
      doWalk := WalkNeedsBank(b);
      doDrain := !doWalk & WbHasBank(b);
      if doWalk then
        s := SetOf(walk.leaf);
        if walk.phase = WALK_READOUT then
          for h : Slot do
            assert oldBank[s][walk.way][h].node = walk.victim &
                   oldBank[s][walk.way][h].value = latest[walk.victim][h]
              "dirty victim read out with stale data";
            dram[walk.victim][h] := oldBank[s][walk.way][h].value;
          end;
          cover "dirty victim read out" true;
          walk.phase := WALK_TAG;
        else
          bank[s][walk.way][walk.half].value := dram[walk.leaf][walk.half];
          bank[s][walk.way][walk.half].node := walk.leaf;
          if walk.half = 1 then
            walk.phase := WALK_VALID;
            undefine walk.half;
          else
            walk.half := 1;
            walk.wait := 0;
          endif;
        endif;
      elsif doDrain then
        found := false;
        for i : WbIndex do
          if !found & i < wb_count & BankOf(wb[i].set) = b then
            drain := i;
            found := true;
          endif;
        end;
        assert bank[wb[drain].set][wb[drain].way][wb[drain].half].node = wb[drain].node
          "write buffer drains into a row that holds another node";
        bank[wb[drain].set][wb[drain].way][wb[drain].half].value := wb[drain].value;
        drained[b][0].valid := true;
        drained[b][0].entry := wb[drain];
        for i : WbIndex do
          if i >= drain & i + 1 < wb_count then
            wb[i] := wb[i + 1];
          endif;
        end;
        wb_count := wb_count - 1;
        undefine wb[wb_count];
      endif;
    endif;
  end;

  -- edge 6: counter selected and incremented, update into the write buffer
  if old[5].kind = REQUEST & !old[5].parked then
    alias st : old[5] do
      n := NodeOf(st.line);
      value := st.data[SlotOf(st.line)];
      if st.write & value < CMAX then
        assert wb_count < WB_SIZE "write buffer overflow";
        wb[wb_count].set := SetOf(n);
        wb[wb_count].way := st.way;
        wb[wb_count].half := SlotOf(st.line);
        wb[wb_count].value := value + 1;
        wb[wb_count].node := n;
        wb_count := wb_count + 1;
        Respond(st.line, st.seq, true, value + 1, false);
      else
        Respond(st.line, st.seq, st.write, value, st.write);
      endif;
      stage[6].kind := REQUEST;
      stage[6].line := st.line;
      stage[6].write := st.write;
      stage[6].parked := false;
      stage[6].way := st.way;
    end;
  endif;

  -- edge 5: centre register with the newest halves from the halves drained
  -- since the bank read, the write buffer and the request one ahead
  if old[4].kind = REQUEST & !old[4].parked then
    stage[5] := old[4];
    n := NodeOf(old[4].line);
    for j : Slot do
      alias d : oldDrained[BankOf(SetOf(n))][1 - j] do
        if d.valid then
          if d.entry.set = SetOf(n) & d.entry.way = old[4].way then
            cover "half drained after the bank read is forwarded" stage[5].data[d.entry.half] != d.entry.value;
            stage[5].data[d.entry.half] := d.entry.value;
          endif;
        endif;
      end;
    end;
    for i : WbIndex do
      if i < oldCount then
        if oldWb[i].set = SetOf(n) & oldWb[i].way = old[4].way then
          cover "write buffer half is forwarded" stage[5].data[oldWb[i].half] != oldWb[i].value;
          stage[5].data[oldWb[i].half] := oldWb[i].value;
        endif;
      endif;
    end;
    if old[5].kind = REQUEST & !old[5].parked & old[5].write &
       SetOf(NodeOf(old[5].line)) = SetOf(n) & old[5].way = old[4].way &
       old[5].data[SlotOf(old[5].line)] < CMAX then
      cover "update of the request one ahead is forwarded" true;
      stage[5].data[SlotOf(old[5].line)] := old[5].data[SlotOf(old[5].line)] + 1;
    endif;
  endif;

  -- edge 4: gather register
  if old[3].kind = REQUEST & !old[3].parked then
    stage[4] := old[3];
  endif;

  -- edge 3: row address into the hit bank, read before any write at this edge;
  -- a parked request enters the path table
  if old[2].kind = REQUEST then
    stage[3] := old[2];
    if !old[2].parked then
      n := NodeOf(old[2].line);
      s := SetOf(n);
      for h : Slot do
        assert oldBank[s][old[2].way][h].node = n "hit reads a row that holds another node";
        stage[3].data[h] := oldBank[s][old[2].way][h].value;
      end;
    else
      table[table_count].line := old[2].line;
      table[table_count].write := old[2].write;
      table[table_count].seq := old[2].seq;
      table_count := table_count + 1;
    endif;
  endif;

  -- edge 2: 4-way compare and park decision
  if old[1].kind = REQUEST then
    stage[2] := old[1];
    n := NodeOf(old[1].line);
    s := SetOf(n);
    found := false;
    for v : WayId do
      if !found & oldValid[s][v] & old[1].tags[v] = n then
        found := true;
        stage[2].way := v;
      endif;
    end;
    stage[2].parked := !found | old[1].in_table |
                       (old[1].ahead1 & old[2].kind = REQUEST & old[2].parked) |
                       (old[1].ahead2 & old[3].kind = REQUEST & old[3].parked);
    cover "request parks behind a miss just ahead" found & !old[1].in_table & stage[2].parked;

    -- A write marks its way dirty at the compare, because a victim's
    -- invalidation samples the flag before the update reaches the buffer.
    if stage[2].parked then
      undefine stage[2].way;
    elsif old[1].write then
      dirty[s][stage[2].way] := true;
    endif;
    undefine stage[2].tags;
    undefine stage[2].in_table;
    undefine stage[2].ahead1;
    undefine stage[2].ahead2;
  elsif old[1].kind = BOOKED & walk.phase = WALK_INVALIDATE then
    s := SetOf(walk.leaf);
    valid[s][walk.way] := false;
    walk.dirty := dirty[s][walk.way];
    dirty[s][walk.way] := false;
    walk.phase := WALK_CLEAR;
  endif;

  -- edge 1: tag read and path-table compare against the table and the two
  -- requests ahead. A replay is older than every request of its leaf in the
  -- pipeline, so it skips the compare.
  if old[0].kind = REQUEST then
    stage[1] := old[0];
    n := NodeOf(old[0].line);
    s := SetOf(n);
    stage[1].tags := tag[s];
    stage[1].in_table := !old[0].replay &
      exists i : TableIndex do i < oldTableCount & NodeOf(oldTable[i].line) = n end;
    stage[1].ahead1 := !old[0].replay & old[1].kind = REQUEST & NodeOf(old[1].line) = n;
    stage[1].ahead2 := !old[0].replay & old[2].kind = REQUEST & NodeOf(old[2].line) = n;
  elsif old[0].kind = BOOKED then
    stage[1].kind := BOOKED;
    if walk.phase = WALK_TAG then
      tag[SetOf(walk.leaf)][walk.way] := walk.leaf;
      walk.phase := WALK_FETCH;
    endif;
  endif;

  -- edge 0: a new request, a replay or a booked cycle
  if oldReady then
    if input > 0 then
      stage[0].kind := REQUEST;
      stage[0].replay := false;
      stage[0].parked := false;
      if input > LINES then
        stage[0].line := input - LINES - 1;
        stage[0].write := true;
      else
        stage[0].line := input - 1;
        stage[0].write := false;
      endif;
      stage[0].seq := accepted[stage[0].line];
      accepted[stage[0].line] := (accepted[stage[0].line] + 1) % REQUESTS;
      left := left - 1;
    endif;
  elsif !oldBook & walk.phase = WALK_REPLAY & InTable(walk.leaf) then
    found := false;
    for i : TableIndex do
      if !found & i < table_count & NodeOf(table[i].line) = walk.leaf then
        pick := i;
        found := true;
      endif;
    end;
    walk.wait := 0;
    cover "replay injected in a booked cycle" true;
    replayWrite := table[pick].write;
    stage[0].kind := REQUEST;
    stage[0].replay := true;
    stage[0].parked := false;
    stage[0].line := table[pick].line;
    stage[0].write := table[pick].write;
    stage[0].seq := table[pick].seq;
    for i : TableIndex do
      if i >= pick & i + 1 < table_count then
        table[i] := table[i + 1];
      endif;
    end;
    table_count := table_count - 1;
    undefine table[table_count];
  else
    stage[0].kind := BOOKED;
  endif;

  -- walk steps that need no port
  if walk.phase != WALK_IDLE then
    s := SetOf(walk.leaf);
  endif;
  switch walk.phase
    case WALK_CLEAR :
      if !(exists k : StageId do k >= 2 & Holds(k, s, walk.way) end) & !WbHolds(s, walk.way) then
        if walk.dirty then
          walk.phase := WALK_READOUT;
        else
          for h : Slot do
            assert dram[walk.victim][h] = latest[walk.victim][h] "clean victim dropped with a newer counter";
          end;
          cover "clean victim dropped" true;
          walk.phase := WALK_TAG;
        endif;
      endif;
    case WALK_FETCH :
      if walkGoes then
        walk.phase := WALK_FILL;
        walk.half := 0;
      endif;
    case WALK_VALID :
      if walkGoes then
        valid[s][walk.way] := true;
        dirty[s][walk.way] := false;
        walk.phase := WALK_REPLAY;
      endif;
    case WALK_REPLAY :
      if !InTable(walk.leaf) then
        undefine walk;
        walk.phase := WALK_IDLE;
      endif;
    case WALK_IDLE :
      if table_count > 0 then
        walk.leaf := NodeOf(table[0].line);
        if (oldValid[SetOf(walk.leaf)][0] & tag[SetOf(walk.leaf)][0] = walk.leaf) |
           (oldValid[SetOf(walk.leaf)][1] & tag[SetOf(walk.leaf)][1] = walk.leaf) then
          walk.phase := WALK_REPLAY;
        else
          walk.phase := WALK_CHOOSE;
        endif;
      endif;
  endswitch;

  -- registered ready, low one cycle ahead of a booked cycle. Every write
  -- accepted and not yet in the buffer may add an entry, so they are counted
  -- with the entries.
  pending := oldCount;
  for k : StageId do
    if k <= 5 & old[k].kind = REQUEST & old[k].write & !(k >= 2 & old[k].parked) then
      pending := pending + 1;
    endif;
  end;
  if (oldReady & input > LINES) | replayWrite then
    pending := pending + 1;
  endif;
  book_for_wb := pending >= WB_SIZE;
  cover "cycle booked for the write buffer" book_for_wb & oldCount < 3;
  ready := !book_for_wb & !WalkNeedsSlot();

  -- a walk step that waits for a port gets one within the booking latency
  if walk.phase = oldPhase & walk.phase != WALK_IDLE & walk.phase != WALK_FETCH &
     walk.phase != WALK_VALID & walk.phase != WALK_CHOOSE &
     (walk.phase != WALK_REPLAY | InTable(walk.leaf)) then
    assert walk.wait + 1 < WAIT_LIMIT "walk step starved of its port";
    walk.wait := walk.wait + 1;
  elsif walk.phase = WALK_IDLE then
    undefine walk.wait;
  else
    walk.wait := 0;
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for k : StageId do
    ClearStage(stage[k]);
  end;
  ready := true;
  book_for_wb := false;
  undefine bank;
  for s : SetId do
    for v : WayId do
      valid[s][v] := false;
      dirty[s][v] := false;
      tag[s][v] := NODES;
    end;
  end;
  for n : NodeId do
    if n != 2 then
      tag[SetOf(n)][n % 2] := n;
      valid[SetOf(n)][n % 2] := true;
      for h : Slot do
        bank[SetOf(n)][n % 2][h].value := 0;
        bank[SetOf(n)][n % 2][h].node := n;
      end;
    endif;
    for h : Slot do
      latest[n][h] := 0;
      dram[n][h] := 0;
    end;
  end;
  undefine wb;
  wb_count := 0;
  for b : SetId do
    for j : Slot do
      undefine drained[b][j];
      drained[b][j].valid := false;
    end;
  end;
  undefine table;
  table_count := 0;
  undefine walk;
  walk.phase := WALK_IDLE;
  for l : LineId do
    accepted[l] := 0;
    completed[l] := 0;
  end;
  left := REQUESTS;
end;

-- ============================================================================
-- Rules
-- ============================================================================

function Offered(input : Input) : boolean;
begin
  switch STREAM
    case 0 : return true;
    case 1 : return input = LINES + 1 | input = LINES + 3;
    else     return input = 1 | input = 4;
  endswitch;
end;

ruleset input : Input; walkGoes : boolean do
  rule "core_clk edge"
    input = 0 | (ready & left > 0 & Offered(input))
  ==>
  begin
    Edge(input, walkGoes);
  end;
end;

-- An invalid way is taken first, otherwise any valid way.
ruleset v : WayId do
  rule "walk chooses a way"
    walk.phase = WALK_CHOOSE &
    (!valid[SetOf(walk.leaf)][v] | (valid[SetOf(walk.leaf)][0] & valid[SetOf(walk.leaf)][1]))
  ==>
  begin
    walk.way := v;
    walk.wait := 0;
    if valid[SetOf(walk.leaf)][v] then
      walk.victim := tag[SetOf(walk.leaf)][v];
      walk.phase := WALK_INVALIDATE;
    else
      walk.phase := WALK_TAG;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one cache copy of a node"
  forall s : SetId do
    (valid[s][0] & valid[s][1]) -> tag[s][0] != tag[s][1]
  end;
