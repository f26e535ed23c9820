-- CONSTANTS
const
  BANKS: 2;              -- banks of the destination partition
  SLOTS: 2;              -- slots per bank
  CELL_WORDS: 2;         -- words in a full cell
  BUFFER_WORDS: 3;       -- write buffer per bank, less than two slots can fill
  FLIGHT: 1;             -- cycles from the pick to the first word in the write buffer
  RETURN_DELAY: 3;       -- R, cycles from fptr to the map clear
  LOOKUP: 3;             -- cycles from egr_req to the map lookup
  PENDING: 1;            -- descriptor FIFO of the source port
  LINK_QUEUE: 2;         -- link write queue entries

  -- Faulted variants, selected by the make target for the fault runs.
  --   1 no previous-bank exclusion
  --   2 map bit not cleared by the return
  --   3 return to an empty list does not load the head register
  --   4 return and pop of the last entry do not load the head register
  --   5 bank eligible while its count is below the buffer size
  -- The short return delay is shown by lowering RETURN_DELAY to 2.
  FAULT: 0;

-- TYPES
type
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  slots_t: 0..SLOTS;
  cell_t: 0..BANKS*SLOTS-1;
  words_t: 0..BUFFER_WORDS;
  width_t: 1..CELL_WORDS;
  pending_t: 0..PENDING-1;
  depth_t: 0..PENDING;
  packet_cells_t: 0..2;
  queue_t: 0..LINK_QUEUE;

  -- life of a cell as the reader sees it
  ghost_t: enum { Free, Flight, Committed, Described, Requested, Returning };

  list_r: record
    fresh: slots_t;                    -- next never-used slot
    entry: array [slot_t] of slot_t;   -- circular list in the free-list macro lane
    head: slot_t;
    count: slots_t;                    -- entries, the prefetched head included
    head_slot: slot_t;                 -- prefetched head register
    head_valid: boolean;
    refill: boolean;                   -- head register loads from the macro at the end of this cycle
    read_data: slot_t;                 -- macro read data for the refill
  end;

  cell_word_r: record
    valid: boolean;
    bank: bank_t;
    words: width_t;
    cell: cell_t;
  end;

  buffer_cell_r: record
    words: width_t;                    -- words not yet written to the bank
    width: width_t;
    cell: cell_t;
  end;

  packet_r: record
    cells: packet_cells_t;
    cell: array [0..1] of cell_t;
    uncommitted: packet_cells_t;
    links: packet_cells_t;
    closed: boolean;
  end;

-- STATE
var
  list: array [bank_t] of list_r;
  allocated: array [cell_t] of boolean;  -- allocation map
  ghost: array [cell_t] of ghost_t;

  words_picked: array [bank_t] of 0..BUFFER_WORDS+CELL_WORDS;  -- picked, not committed
  previous_valid: boolean;                  -- previous-bank exclusion
  previous_bank: bank_t;
  busy: 0..CELL_WORDS-1;                    -- cycles left of the destination's burst

  flight: array [1..FLIGHT] of cell_word_r; -- grant to write buffer
  arriving: cell_word_r;                    -- burst entering the write buffer
  held: array [bank_t] of words_t;          -- words in the write buffer
  queue: array [bank_t] of array [0..1] of buffer_cell_r;
  queue_count: array [bank_t] of 0..2;
  commit: array [bank_t] of boolean;        -- sch_commit registered by the top
  commit_cell: array [bank_t] of cell_t;
  commit_words: array [bank_t] of width_t;

  pending: array [pending_t] of packet_r;
  pending_count: depth_t;
  open: boolean;
  links: array [0..LINK_QUEUE-1] of pending_t;
  link_count: queue_t;

  returns: array [1..RETURN_DELAY] of cell_t;  -- return delay pipeline, undefined when empty
  lookups: array [1..LOOKUP] of cell_t;        -- egr_req to map lookup, undefined when empty

-- HELPERS
function free_slots(b: bank_t): slots_t;
begin
  return (SLOTS - list[b].fresh) + list[b].count;
end;

function candidate(b: bank_t; w: width_t): boolean;
begin
  return free_slots(b) > 0
       & (FAULT = 1 | !(previous_valid & previous_bank = b))
       & (FAULT = 5 ? words_picked[b] < BUFFER_WORDS : words_picked[b] + w <= BUFFER_WORDS);
end;

-- bank with a free slot and room, apart from the one-cycle exclusion
function room(b: bank_t; w: width_t): boolean;
begin
  return free_slots(b) > 0
       & !(previous_valid & previous_bank = b)
       & words_picked[b] + w <= BUFFER_WORDS;
end;

function link_writes(sop: boolean; eop: boolean): queue_t;
begin
  return (sop ? 0 : 1) + (eop ? 1 : 0);
end;

function wanted(cell_record: boolean; sop: boolean; eop: boolean; w: width_t): boolean;
begin
  return cell_record & busy = 0
       & (!sop | pending_count < PENDING)
       & link_count + link_writes(sop, eop) <= LINK_QUEUE;
end;

-- Most free slots wins and a tie goes to the lower bank. Bank 0 stands for no pick.
function choice_ok(cell_record: boolean; sop: boolean; eop: boolean; w: width_t; pick: bank_t): boolean;
begin
  if wanted(cell_record, sop, eop, w) & exists bb: bank_t do candidate(bb, w) end then
    return candidate(pick, w)
         & forall bb: bank_t do
             (candidate(bb, w) & bb != pick) ->
               (free_slots(bb) < free_slots(pick) | (free_slots(bb) = free_slots(pick) & bb > pick))
           end;
  else
    return pick = 0;
  endif;
end;

-- The reader waits for its last request and return to clear both pipelines. A request and
-- its return in one cycle is the closest they can meet, so that case stays.
function reader_ok(reader: 0..3; target: cell_t): boolean;
begin
  if reader = 0 then
    return target = 0;
  endif;
  if exists i: 1..LOOKUP do !isundefined(lookups[i]) end
     | exists i: 1..RETURN_DELAY do !isundefined(returns[i]) end then
    return false;
  endif;
  switch reader
    case 1: return ghost[target] = Described;
    case 2: return ghost[target] = Requested;
  else
    return ghost[target] = Described;
  endswitch;
end;

function packet_of(c: cell_t): pending_t;
begin
  for i: pending_t do
    if i < pending_count then
      for j: 0..1 do
        if j < pending[i].cells then
          if pending[i].cell[j] = c then
            return i;
          endif;
        endif;
      end;
    endif;
  end;
  error "commit for a cell of no pending packet";
  return 0;
end;

procedure open_packet();
begin
  pending[pending_count].cells := 0;
  pending[pending_count].uncommitted := 0;
  pending[pending_count].links := 0;
  pending[pending_count].closed := false;
  undefine pending[pending_count].cell;
  pending_count := pending_count + 1;
  open := true;
end;

procedure push_link(k: pending_t);
begin
  assert link_count < LINK_QUEUE "link write queue overflow";
  links[link_count] := k;
  link_count := link_count + 1;
  pending[k].links := pending[k].links + 1;
end;

-- START
startstate "reset"
  for b: bank_t do
    list[b].fresh := 0;
    list[b].head := 0;
    list[b].count := 0;
    list[b].head_valid := false;
    list[b].refill := false;
    undefine list[b].entry;
    undefine list[b].head_slot;
    undefine list[b].read_data;
    words_picked[b] := 0;
    held[b] := 0;
    undefine queue[b];
    queue_count[b] := 0;
    commit[b] := false;
    undefine commit_cell[b];
    undefine commit_words[b];
  end;
  for c: cell_t do
    allocated[c] := false;
    ghost[c] := Free;
  end;
  previous_valid := false;
  undefine previous_bank;
  busy := 0;
  for i: 1..FLIGHT do
    flight[i].valid := false;
    undefine flight[i].bank;
    undefine flight[i].words;
    undefine flight[i].cell;
  end;
  arriving.valid := false;
  undefine arriving.bank;
  undefine arriving.words;
  undefine arriving.cell;
  undefine pending;
  pending_count := 0;
  open := false;
  undefine links;
  link_count := 0;
  undefine returns;
  undefine lookups;
endstartstate;

-- ONE CLOCK CYCLE
-- input: 0 none, 1 cell record, 2 closing record
-- reader: 0 idle, 1 request, 2 return, 3 request and return in one cycle
-- kind: 0 none, 1 to 8 a cell record, 9 and 10 a closing record
-- action: 0 idle, then request, return, or both, for each cell
ruleset kind: 0..10; pick: bank_t; read: 0..BANKS; action: 0..3*BANKS*SLOTS do
alias input: (kind = 0 ? 0 : (kind <= 8 ? 1 : 2));
      sop: (kind = 0 ? false : (kind <= 8 ? ((kind - 1) / 4) = 1 : kind = 10));
      eop: (kind = 0 ? false : (kind <= 8 ? ((kind - 1) / 2) % 2 = 1 : true));
      w: (kind >= 1 & kind <= 8 & (kind - 1) % 2 = 1 ? CELL_WORDS : 1);
      reader: (action = 0 ? 0 : (action - 1) / (BANKS*SLOTS) + 1);
      target: (action = 0 ? 0 : (action - 1) % (BANKS*SLOTS)) do
rule "cycle"
  (read = 0 | held[read - 1] > 0)
  & (input = 0 | (sop ? !open : open))
  & (input != 1 | sop | pending[pending_count - 1].cells < 2)
  & reader_ok(reader, target)
  & choice_ok(input = 1, sop, eop, w, pick)
==>
var picked: boolean;
    popped_last: boolean;
    refilling: array [bank_t] of boolean;
    slot: slot_t;
    c: cell_t;
    k: pending_t;
    ret: boolean;
    ret_cell: cell_t;
    b: bank_t;
    count: slots_t;
begin
  -- PICK DECISION
  -- The decision uses the registers at the start of the cycle.
  picked := wanted(input = 1, sop, eop, w) & candidate(pick, w);
  if wanted(input = 1, sop, eop, w) & !picked
     & (exists bb: bank_t do room(bb, w) end) then
    error "pick lost while a bank has a free slot and room";
  endif;
  for bb: bank_t do
    refilling[bb] := list[bb].refill;
  end;

  -- MAP LOOKUP FOR A REQUEST
  if !isundefined(lookups[LOOKUP]) then
    if !allocated[lookups[LOOKUP]] then
      error "request issued no later than its return found the cell not allocated";
    endif;
  endif;
  for j: 0..LOOKUP-2 do
    if isundefined(lookups[LOOKUP - 1 - j]) then
      undefine lookups[LOOKUP - j];
    else
      lookups[LOOKUP - j] := lookups[LOOKUP - 1 - j];
    endif;
  end;
  undefine lookups[1];
  if reader = 1 | reader = 3 then
    lookups[1] := target;
    ghost[target] := Requested;
  endif;

  -- RETURN DELAY
  ret := !isundefined(returns[RETURN_DELAY]);
  if ret then
    ret_cell := returns[RETURN_DELAY];
  endif;
  for j: 0..RETURN_DELAY-2 do
    if isundefined(returns[RETURN_DELAY - 1 - j]) then
      undefine returns[RETURN_DELAY - j];
    else
      returns[RETURN_DELAY - j] := returns[RETURN_DELAY - 1 - j];
    endif;
  end;
  undefine returns[1];
  if reader = 2 | reader = 3 then
    returns[1] := target;
    ghost[target] := Returning;
  endif;

  -- COMMITS
  for bb: bank_t do
    if commit[bb] then
      c := commit_cell[bb];
      words_picked[bb] := words_picked[bb] - commit_words[bb];
      k := packet_of(c);
      pending[k].uncommitted := pending[k].uncommitted - 1;
      if ghost[c] != Flight then
        error "commit for a cell that is not in flight";
      endif;
      ghost[c] := Committed;
      commit[bb] := false;
      undefine commit_cell[bb];
      undefine commit_words[bb];
    endif;
  end;

  -- BANK WRITES
  -- A bank read by the reader takes no buffer write this cycle.
  for bb: bank_t do
    if held[bb] > 0 & read != bb + 1 then
      held[bb] := held[bb] - 1;
      if queue[bb][0].words = 1 then
        commit[bb] := true;
        commit_cell[bb] := queue[bb][0].cell;
        commit_words[bb] := queue[bb][0].width;
        if queue_count[bb] = 2 then
          queue[bb][0] := queue[bb][1];
        else
          undefine queue[bb][0];
        endif;
        undefine queue[bb][1];
        queue_count[bb] := queue_count[bb] - 1;
      else
        queue[bb][0].words := queue[bb][0].words - 1;
      endif;
    endif;
  end;

  -- WORDS REACH THE WRITE BUFFER
  if arriving.valid then
    b := arriving.bank;
    held[b] := held[b] + 1;
    if held[b] > BUFFER_WORDS then
      error "write buffer overflow";
    endif;
    if arriving.words = 1 then
      arriving.valid := false;
      undefine arriving.bank;
      undefine arriving.words;
      undefine arriving.cell;
    else
      arriving.words := arriving.words - 1;
    endif;
  endif;
  if flight[FLIGHT].valid then
    b := flight[FLIGHT].bank;
    if queue_count[b] = 2 then
      error "write buffer holds more than two cells";
    endif;
    queue[b][queue_count[b]].words := flight[FLIGHT].words;
    queue[b][queue_count[b]].width := flight[FLIGHT].words;
    queue[b][queue_count[b]].cell := flight[FLIGHT].cell;
    queue_count[b] := queue_count[b] + 1;
    held[b] := held[b] + 1;
    if held[b] > BUFFER_WORDS then
      error "write buffer overflow";
    endif;
    if flight[FLIGHT].words > 1 then
      arriving := flight[FLIGHT];
      arriving.words := flight[FLIGHT].words - 1;
    endif;
  endif;
  for j: 1..FLIGHT do
    if j < FLIGHT then
      flight[FLIGHT + 1 - j] := flight[FLIGHT - j];
    endif;
  end;
  flight[1].valid := false;
  undefine flight[1].bank;
  undefine flight[1].words;
  undefine flight[1].cell;

  -- POP
  if busy > 0 then
    busy := busy - 1;
  endif;
  popped_last := false;
  if picked then
    b := pick;
    if list[b].fresh < SLOTS then
      slot := list[b].fresh;
      list[b].fresh := list[b].fresh + 1;
    else
      if !list[b].head_valid then
        error "pop of a head register that is still refilling";
      endif;
      slot := list[b].head_slot;
      popped_last := list[b].count = 1;
      list[b].head := (list[b].head + 1) % SLOTS;
      list[b].count := list[b].count - 1;
      list[b].head_valid := false;
      undefine list[b].head_slot;
      -- The macro is read at the new head in the pop cycle and returns old data if written in it.
      if list[b].count > 0 then
        list[b].refill := true;
        list[b].read_data := list[b].entry[list[b].head];
      endif;
    endif;
    c := b * SLOTS + slot;
    if allocated[c] then
      error "pop of a slot that is allocated";
    endif;
    if ghost[c] != Free then
      error "slot handed out twice";
    endif;
    allocated[c] := true;
    ghost[c] := Flight;
    words_picked[b] := words_picked[b] + w;

    if sop then
      open_packet();
    endif;
    k := pending_count - 1;
    if !sop then
      push_link(k);
    endif;
    if eop then
      push_link(k);
      pending[k].closed := true;
      open := false;
    endif;
    pending[k].cell[pending[k].cells] := c;
    pending[k].cells := pending[k].cells + 1;
    pending[k].uncommitted := pending[k].uncommitted + 1;

    flight[1].valid := true;
    flight[1].bank := b;
    flight[1].words := w;
    flight[1].cell := c;
    busy := w - 1;
    previous_valid := true;
    previous_bank := b;
  else
    previous_valid := false;
    undefine previous_bank;
  endif;

  -- CLOSING RECORD
  if input = 2 & (!sop | pending_count < PENDING) & link_count + (sop ? 0 : 1) <= LINK_QUEUE then
    if sop then
      open_packet();
    else
      push_link(pending_count - 1);
    endif;
    pending[pending_count - 1].closed := true;
    open := false;
  endif;

  -- HEAD REFILL
  for bb: bank_t do
    if refilling[bb] then
      list[bb].refill := false;
      list[bb].head_slot := list[bb].read_data;
      list[bb].head_valid := true;
      undefine list[bb].read_data;
    endif;
  end;

  -- RETURN ENTERS THE LIST
  if ret then
    b := ret_cell / SLOTS;
    slot := ret_cell % SLOTS;
    if !allocated[ret_cell] then
      error "return of a cell that is not allocated";
    endif;
    if FAULT != 2 then
      allocated[ret_cell] := false;
    endif;
    ghost[ret_cell] := Free;
    count := list[b].count;
    list[b].entry[(list[b].head + count) % SLOTS] := slot;
    list[b].count := count + 1;
    popped_last := popped_last & pick = b;
    if (count = 0 & !popped_last & FAULT != 3) | (popped_last & FAULT != 4) then
      list[b].head_slot := slot;
      list[b].head_valid := true;
    endif;
  endif;

  -- LINK WRITE
  if link_count > 0 then
    pending[links[0]].links := pending[links[0]].links - 1;
    for i: 0..LINK_QUEUE-2 do
      if i + 1 < link_count then links[i] := links[i + 1]; endif;
    end;
    link_count := link_count - 1;
    undefine links[link_count];
  endif;

  -- DESCRIPTOR
  if pending_count > 0 then
    if pending[0].closed & pending[0].uncommitted = 0 & pending[0].links = 0 then
      for i: 0..1 do
        if i < pending[0].cells then
          if ghost[pending[0].cell[i]] != Committed then
            error "descriptor for a cell that has not committed";
          endif;
          ghost[pending[0].cell[i]] := Described;
        endif;
      end;
      for i: pending_t do
        if i + 1 < pending_count then pending[i] := pending[i + 1]; endif;
      end;
      pending_count := pending_count - 1;
      undefine pending[pending_count];
      for i: 0..LINK_QUEUE-1 do
        if i < link_count then links[i] := links[i] - 1; endif;
      end;
    endif;
  endif;
end;
end;
end;

-- PROPERTIES
invariant "map agrees with the lists"
  forall b: bank_t do forall s: slot_t do
    (FAULT = 2 | allocated[b * SLOTS + s] = (ghost[b * SLOTS + s] != Free))
    & (ghost[b * SLOTS + s] = Free ->
        (s >= list[b].fresh
         | exists i: slot_t do i < list[b].count & list[b].entry[(list[b].head + i) % SLOTS] = s end))
  end end;

invariant "no slot twice in a list"
  forall b: bank_t do forall i: slot_t do forall j: slot_t do
    (i < j & j < list[b].count) ->
      list[b].entry[(list[b].head + i) % SLOTS] != list[b].entry[(list[b].head + j) % SLOTS]
  end end end;

invariant "head register matches the list"
  forall b: bank_t do
    list[b].head_valid -> (list[b].count > 0 & list[b].head_slot = list[b].entry[list[b].head])
  end;

invariant "write buffer within its size"
  forall b: bank_t do held[b] <= words_picked[b] & held[b] <= BUFFER_WORDS end;
