-- CONSTANTS
const
  SLOTS: 2;              -- cells of the one bank
  PORTS: 2;              -- source ports
  PACKET_CELLS: 2;       -- most cells in one packet
  TAGS: 2;               -- packet tags per port, wrapping
  PENDING: 2;            -- descriptor FIFO per port
  LINK_QUEUE: 2;         -- link write queue entries
  RESETS: 1;             -- core resets explored in one run

  -- Faulted variants, selected by the make target for the fault runs.
  --   1 return takes effect before an earlier request is looked up
  --   2 descriptor leaves before its cells have committed
  --   3 descriptor leaves ahead of an earlier packet of its port
  --   4 CTRL.enable written while a stale return is still on its way
  --   5 pick checks for one link queue entry where it writes two
  FAULT: 0;

-- TYPES
type
  cell_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  port_t: scalarset(PORTS);
  tag_t: 0..TAGS-1;
  index_t: 0..PACKET_CELLS-1;
  cells_t: 0..PACKET_CELLS;
  pending_t: 0..PENDING-1;
  depth_t: 0..PENDING;
  queue_t: 0..LINK_QUEUE;

  phase_t: enum { Free, Picked, Buffered, Written, Committed, Described, Read, Returned };

  owner_t: record
    port: port_t;
    tag: tag_t;
    index: index_t;
  end;

  cell_r: record
    phase: phase_t;      -- protocol state of the cell
    owner: owner_t;      -- packet that holds it
    allocated: boolean;  -- allocation map bit
    data: owner_t;       -- bank contents
    next: cell_t;        -- link table entry
    last: boolean;
    linked: boolean;     -- link entry written for this owner
  end;

  packet_r: record
    tag: tag_t;
    cells: cells_t;
    head: cell_t;
    tail: cell_t;
    uncommitted: cells_t;
    links: cells_t;
    closed: boolean;
  end;

  link_r: record
    cell: cell_t;
    next: cell_t;
    last: boolean;
    port: port_t;
    tag: tag_t;
  end;

  -- egress reader, one packet at a time per port
  reader_r: record
    busy: boolean;
    stale: boolean;      -- packet from before the last core reset
    tag: tag_t;
    cell: cell_t;
    index: index_t;
    requested: boolean;  -- request issued, not yet looked up
    answered: boolean;   -- response received for the current cell
    returned: boolean;   -- pointer return sent for the current cell
    last: boolean;
    next: cell_t;
    expect: tag_t;       -- next tag in packet order
  end;

  return_r: record
    cell: cell_t;
    stale: boolean;
  end;

-- STATE
var
  cell: array [cell_t] of cell_r;

  fresh: count_t;
  list: array [cell_t] of cell_t;
  list_count: count_t;

  writes: array [cell_t] of cell_t;      -- cell words on the crossbar
  write_count: count_t;
  buffer: array [cell_t] of cell_t;      -- write buffer
  buffer_count: count_t;
  commits: array [cell_t] of cell_t;     -- sch_commit toward the top
  commit_count: count_t;
  reserved: boolean;

  open: array [port_t] of boolean;       -- newest pending packet still takes records
  pending: array [port_t] of array [pending_t] of packet_r;
  pending_count: array [port_t] of depth_t;
  next_tag: array [port_t] of tag_t;

  links: array [0..LINK_QUEUE-1] of link_r;
  link_count: queue_t;

  reader: array [port_t] of reader_r;

  returns: array [cell_t] of return_r;   -- fptr returns inside the return delay
  return_count: count_t;

  enabled: boolean;
  flushed: boolean;                      -- reader flushed since the last core reset
  resets: 0..RESETS;

-- HELPERS
procedure clear_cell(c: cell_t);
begin
  cell[c].phase := Free;
  cell[c].allocated := false;
  cell[c].linked := false;
  undefine cell[c].owner;
  undefine cell[c].data;
  undefine cell[c].next;
  undefine cell[c].last;
end;

procedure clear_reader(p: port_t);
begin
  reader[p].busy := false;
  reader[p].stale := false;
  reader[p].requested := false;
  reader[p].answered := false;
  reader[p].returned := false;
  undefine reader[p].tag;
  undefine reader[p].cell;
  undefine reader[p].index;
  undefine reader[p].last;
  undefine reader[p].next;
end;

procedure core_reset();
begin
  for c: cell_t do
    clear_cell(c);
    undefine list[c];
    undefine writes[c];
    undefine buffer[c];
    undefine commits[c];
  end;
  fresh := 0;
  list_count := 0;
  write_count := 0;
  buffer_count := 0;
  commit_count := 0;
  reserved := false;
  for p: port_t do
    open[p] := false;
    pending_count[p] := 0;
    next_tag[p] := 0;
    for i: pending_t do
      undefine pending[p][i];
    end;
  end;
  link_count := 0;
  for i: 0..LINK_QUEUE-1 do
    undefine links[i];
  end;
  enabled := false;
end;

procedure push_link(c: cell_t; n: cell_t; l: boolean; p: port_t; t: tag_t);
begin
  assert link_count < LINK_QUEUE "link write queue overflow";
  links[link_count].cell := c;
  if l then undefine links[link_count].next; else links[link_count].next := n; endif;
  links[link_count].last := l;
  links[link_count].port := p;
  links[link_count].tag := t;
  link_count := link_count + 1;
end;

procedure open_packet(p: port_t);
begin
  pending[p][pending_count[p]].tag := next_tag[p];
  pending[p][pending_count[p]].cells := 0;
  undefine pending[p][pending_count[p]].head;
  undefine pending[p][pending_count[p]].tail;
  pending[p][pending_count[p]].uncommitted := 0;
  pending[p][pending_count[p]].links := 0;
  pending[p][pending_count[p]].closed := false;
  pending_count[p] := pending_count[p] + 1;
  next_tag[p] := (next_tag[p] + 1) % TAGS;
  open[p] := true;
end;

function link_writes(sop: boolean; eop: boolean): queue_t;
begin
  if !sop & eop then
    return (FAULT = 5 ? 1 : 2);
  elsif sop & !eop then
    return 0;
  else
    return 1;
  endif;
end;

function find_pending(p: port_t; t: tag_t): pending_t;
begin
  for i: pending_t do
    if i < pending_count[p] then
      if pending[p][i].tag = t then
        return i;
      endif;
    endif;
  end;
  error "commit or link write for a packet that is not pending";
  return 0;
end;

function request_in_flight(c: cell_t): boolean;
begin
  for p: port_t do
    if reader[p].busy & reader[p].requested & !reader[p].stale then
      if reader[p].cell = c then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function stale_traffic(): boolean;
begin
  for p: port_t do
    if reader[p].busy then
      return true;
    endif;
  end;
  for i: cell_t do
    if i < return_count then
      if returns[i].stale then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function quiet(): boolean;
begin
  for c: cell_t do
    if cell[c].phase != Free then
      return false;
    endif;
  end;
  for p: port_t do
    if open[p] | pending_count[p] > 0 | reader[p].busy then
      return false;
    endif;
  end;
  return return_count = 0 & enabled;
end;

-- START
startstate "reset"
  for c: cell_t do
    undefine cell[c];
    undefine returns[c];
  end;
  core_reset();
  for p: port_t do
    clear_reader(p);
    reader[p].expect := 0;
  end;
  return_count := 0;
  enabled := true;
  flushed := true;
  resets := 0;
endstartstate;

-- SCHEDULER
ruleset p: port_t do

  -- A last cell writes two link entries, the predecessor's next and its own end.
  ruleset sop: boolean; eop: boolean do
    rule "cell record is picked"
      enabled
      & (sop ? (!open[p] & pending_count[p] < PENDING)
             : (open[p] & pending[p][pending_count[p] - 1].cells < PACKET_CELLS))
      & (fresh < SLOTS | list_count > 0)
      & link_count + link_writes(sop, eop) <= LINK_QUEUE
    ==>
    var c: cell_t;
        k: pending_t;
    begin
      if sop then
        open_packet(p);
      endif;
      k := pending_count[p] - 1;

      -- pop
      if fresh < SLOTS then
        c := fresh;
        fresh := fresh + 1;
      else
        c := list[0];
        for i: 0..SLOTS-2 do
          if i + 1 < list_count then list[i] := list[i + 1]; endif;
        end;
        list_count := list_count - 1;
        undefine list[list_count];
      endif;
      if cell[c].phase != Free | cell[c].allocated then
        error "pop of a cell that is allocated";
      endif;
      cell[c].phase := Picked;
      cell[c].allocated := true;
      cell[c].owner.port := p;
      cell[c].owner.tag := pending[p][k].tag;
      cell[c].owner.index := pending[p][k].cells;

      -- grant and cell words
      writes[write_count] := c;
      write_count := write_count + 1;

      -- link entries
      if pending[p][k].cells = 0 then
        pending[p][k].head := c;
      else
        push_link(pending[p][k].tail, c, false, p, pending[p][k].tag);
        pending[p][k].links := pending[p][k].links + 1;
      endif;
      if eop then
        push_link(c, c, true, p, pending[p][k].tag);
        pending[p][k].links := pending[p][k].links + 1;
        pending[p][k].closed := true;
        open[p] := false;
      endif;
      pending[p][k].tail := c;
      pending[p][k].cells := pending[p][k].cells + 1;
      pending[p][k].uncommitted := pending[p][k].uncommitted + 1;
    end;
  end;

  -- Closing record with no cell: end flag on the last stored cell, or an empty packet.
  ruleset sop: boolean do
    rule "closing record is popped"
      enabled
      & (sop ? (!open[p] & pending_count[p] < PENDING) : open[p])
      & link_count < LINK_QUEUE
    ==>
    var k: pending_t;
    begin
      if sop then
        open_packet(p);
      endif;
      k := pending_count[p] - 1;
      if pending[p][k].cells > 0 then
        push_link(pending[p][k].tail, pending[p][k].tail, true, p, pending[p][k].tag);
        pending[p][k].links := pending[p][k].links + 1;
      endif;
      pending[p][k].closed := true;
      open[p] := false;
    end;
  end;

  -- DESCRIPTOR RELEASE
  ruleset k: pending_t do
    rule "descriptor leaves"
      enabled & k < pending_count[p] & !reader[p].busy
      & (k = 0 | FAULT = 3)
      & pending[p][k].closed
      & ((pending[p][k].uncommitted = 0 & pending[p][k].links = 0) | FAULT = 2)
    ==>
    var c: cell_t;
    begin
      if pending[p][k].tag != reader[p].expect then
        error "descriptors out of packet order";
      endif;
      reader[p].expect := (reader[p].expect + 1) % TAGS;

      for n: 0..PACKET_CELLS-1 do
        if n = 0 & pending[p][k].cells > 0 then
          c := pending[p][k].head;
        endif;
        if n < pending[p][k].cells then
          if cell[c].phase = Committed | FAULT = 2 then
            cell[c].phase := Described;
          else
            error "descriptor for a cell that has not committed";
          endif;
          if n + 1 < pending[p][k].cells & cell[c].linked then
            c := cell[c].next;
          endif;
        endif;
      end;

      if pending[p][k].cells > 0 then
        reader[p].busy := true;
        reader[p].stale := false;
        reader[p].tag := pending[p][k].tag;
        reader[p].cell := pending[p][k].head;
        reader[p].index := 0;
        reader[p].requested := false;
        reader[p].answered := false;
        reader[p].returned := false;
      endif;

      for i: pending_t do
        if i >= k & i + 1 < pending_count[p] then
          pending[p][i] := pending[p][i + 1];
        endif;
      end;
      pending_count[p] := pending_count[p] - 1;
      undefine pending[p][pending_count[p]];
    end;
  end;

end;

-- LINK TABLE
rule "link write"
  link_count > 0
==>
var k: pending_t;
    c: cell_t;
begin
  c := links[0].cell;
  if cell[c].phase = Free | cell[c].linked then
    error "link write for a cell that is free or already linked";
  endif;
  cell[c].linked := true;
  cell[c].last := links[0].last;
  if !links[0].last then
    cell[c].next := links[0].next;
  endif;
  if FAULT != 2 then
    k := find_pending(links[0].port, links[0].tag);
    pending[links[0].port][k].links := pending[links[0].port][k].links - 1;
  endif;
  for i: 0..LINK_QUEUE-2 do
    if i + 1 < link_count then links[i] := links[i + 1]; endif;
  end;
  link_count := link_count - 1;
  undefine links[link_count];
end;

-- DESTINATION PARTITION
rule "cell words reach the write buffer"
  write_count > 0
==>
var c: cell_t;
begin
  c := writes[0];
  if cell[c].phase != Picked & !(FAULT = 2 & cell[c].phase = Described) then
    error "cell words for a cell that was not picked";
  endif;
  if cell[c].phase = Picked then
    cell[c].phase := Buffered;
  endif;
  buffer[buffer_count] := c;
  buffer_count := buffer_count + 1;
  for i: 0..SLOTS-2 do
    if i + 1 < write_count then writes[i] := writes[i + 1]; endif;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
end;

-- A reserved cycle goes to the read, and the buffer writes in the next free one.
rule "write buffer writes the bank"
  buffer_count > 0 & !reserved
==>
var c: cell_t;
begin
  c := buffer[0];
  if cell[c].phase != Buffered & !(FAULT = 2 & cell[c].phase = Described) then
    error "bank write for a cell that is not buffered";
  endif;
  if cell[c].phase = Buffered then
    cell[c].phase := Written;
  endif;
  cell[c].data := cell[c].owner;
  commits[commit_count] := c;
  commit_count := commit_count + 1;
  for i: 0..SLOTS-2 do
    if i + 1 < buffer_count then buffer[i] := buffer[i + 1]; endif;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

rule "commit reaches the top"
  commit_count > 0
==>
var c: cell_t;
    k: pending_t;
begin
  c := commits[0];
  if cell[c].phase = Written then
    cell[c].phase := Committed;
    k := find_pending(cell[c].owner.port, cell[c].owner.tag);
    pending[cell[c].owner.port][k].uncommitted := pending[cell[c].owner.port][k].uncommitted - 1;
  elsif !(FAULT = 2 & cell[c].phase = Described) then
    error "commit for a cell that was not written";
  endif;
  for i: 0..SLOTS-2 do
    if i + 1 < commit_count then commits[i] := commits[i + 1]; endif;
  end;
  commit_count := commit_count - 1;
  undefine commits[commit_count];
end;

-- EGRESS READER
ruleset p: port_t do

  rule "reservation and request"
    reader[p].busy & !reader[p].requested & !reader[p].answered & !reserved
  ==>
    reserved := true;
    reader[p].requested := true;
  endrule;

  -- The partition reads the bank while the top looks up the link and the map.
  rule "request is looked up"
    reader[p].busy & reader[p].requested
  ==>
  var c: cell_t;
  begin
    c := reader[p].cell;
    reserved := false;
    reader[p].requested := false;
    reader[p].answered := true;
    if !enabled | reader[p].stale then
      -- refused, or a stale packet on its way out
      reader[p].last := true;
    else
      if !cell[c].allocated then
        error "request of a held cell found it not allocated";
      endif;
      if cell[c].phase != Described & cell[c].phase != Returned then
        error "read response for a cell that is not described";
      endif;
      if isundefined(cell[c].data.tag) then
        error "read of a cell that was never written";
      endif;
      if cell[c].data.port != p | cell[c].data.tag != reader[p].tag | cell[c].data.index != reader[p].index then
        error "read returned data of another owner";
      endif;
      if !cell[c].linked then
        error "read found no link entry";
      endif;
      reader[p].last := cell[c].last;
      if !cell[c].last then
        reader[p].next := cell[c].next;
      endif;
      if cell[c].phase = Described then
        cell[c].phase := Read;
      endif;
    endif;
  end;

  -- The pointer can go back in the cycle of the cell's last request.
  rule "pointer return"
    reader[p].busy & !reader[p].returned & (reader[p].requested | reader[p].answered)
    & return_count < SLOTS
  ==>
  var c: cell_t;
  begin
    c := reader[p].cell;
    if enabled & !reader[p].stale then
      if cell[c].phase != Described & cell[c].phase != Read then
        error "pointer return for a cell the reader does not hold";
      endif;
      cell[c].phase := Returned;
    endif;
    returns[return_count].cell := c;
    returns[return_count].stale := reader[p].stale | !enabled;
    return_count := return_count + 1;
    reader[p].returned := true;
  end;

  rule "reader moves to the next cell"
    reader[p].busy & reader[p].answered & reader[p].returned
  ==>
  begin
    if reader[p].last then
      clear_reader(p);
    else
      reader[p].cell := reader[p].next;
      reader[p].index := reader[p].index + 1;
      reader[p].answered := false;
      reader[p].returned := false;
      undefine reader[p].last;
      undefine reader[p].next;
    endif;
  end;

end;

-- POINTER RETURNS
-- The return delay holds a return until every request issued no later than it has been looked up.
rule "return leaves the delay"
  return_count > 0
  & (FAULT = 1 | !enabled | returns[0].stale | !request_in_flight(returns[0].cell))
==>
var c: cell_t;
begin
  c := returns[0].cell;
  if enabled then
    if !cell[c].allocated then
      -- dropped and counted as stray
      if !returns[0].stale then
        error "return of a held cell found it not allocated";
      endif;
    else
      if returns[0].stale | cell[c].phase != Returned then
        error "return frees a cell that another owner holds";
      endif;
      clear_cell(c);
      list[list_count] := c;
      list_count := list_count + 1;
    endif;
  endif;
  for i: 0..SLOTS-2 do
    if i + 1 < return_count then returns[i] := returns[i + 1]; endif;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];
end;

-- CORE RESET AND CTRL.ENABLE
rule "core reset"
  resets < RESETS
==>
  resets := resets + 1;
  core_reset();
  flushed := false;
  for p: port_t do
    if reader[p].busy then
      reader[p].stale := true;
    endif;
  end;
  for i: cell_t do
    if i < return_count then
      returns[i].stale := true;
    endif;
  end;
endrule;

-- Tags restart at zero after a core reset, so the reader is flushed even when it held nothing.
rule "reader flush"
  !enabled & !flushed
==>
  flushed := true;
  for p: port_t do
    clear_reader(p);
    reader[p].expect := 0;
  end;
  -- the flushed request never comes, so its reserved cycle goes to the write buffer
  reserved := false;
endrule;

rule "CTRL.enable"
  !enabled & flushed & (FAULT = 4 | !stale_traffic())
==>
  enabled := true;
endrule;

-- PROPERTIES
invariant "free list holds only free cells"
  forall i: cell_t do
    i < list_count -> (cell[list[i]].phase = Free & !cell[list[i]].allocated)
  end;

invariant "no cell twice in the free list"
  forall i: cell_t do forall j: cell_t do
    (i < j & j < list_count) -> list[i] != list[j]
  end end;

invariant "every cell is fresh, listed or allocated"
  forall c: cell_t do
    enabled ->
      (c >= fresh
       | cell[c].allocated
       | (exists i: cell_t do i < list_count & list[i] = c end))
  end;

invariant "map agrees with the phase"
  forall c: cell_t do
    cell[c].allocated = (cell[c].phase != Free)
  end;

liveness "traffic can drain"
  quiet();
