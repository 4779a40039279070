-- Tag table pipeline, finished-record sources and completion drain, one rule per lclk edge.

const
  TAGS : 3;
  SLOTS : 3;
  MAX_LINES : 2;
  QUEUE_DEPTH : 2;

type
  Tag : 0..TAGS-1;
  Slot : 0..SLOTS-1;
  SlotCount : 0..SLOTS;
  Lines : 0..MAX_LINES;
  Line : 0..MAX_LINES-1;
  QueueCount : 0..QUEUE_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH-1;
  EntryState : enum { IDLE, OUTSTANDING, FINISHED };
  TagCount : 0..TAGS;
  RxAction : enum { RX_IDLE, COMPLETION_ONE, COMPLETION_TWO, NEXT_BEAT };
  RqAction : enum { RQ_IDLE, ANNOUNCE_ONE, ANNOUNCE_TWO };

  Entry : record
    state : EntryState;
    length : Lines;
    remaining : Lines;
    slot : Slot;
  end;

  Beat : record
    valid : boolean;
    header : boolean;
    last : boolean;
    tag : Tag;
    line : Line;
    lines : Lines;           -- lines of the whole completion, on the header
    expected : Lines;        -- remaining bytes after this completion, from the link
    data : Entry;            -- macro read data of the lookup
  end;

  Update : record
    valid : boolean;
    tag : Tag;
    entry : Entry;
    finished : boolean;
    first_line : Line;
    lines : Lines;
  end;

  Written : record
    valid : boolean;
    tag : Tag;
    entry : Entry;
  end;

  Announce : record
    tag : Tag;
    entry : Entry;
  end;

  HeadRecord : record
    valid : boolean;
    slot : Slot;
    entry : Entry;
  end;

var
  -- tag table
  table : array [Tag] of Entry;
  queue : array [QueueIndex] of Announce;
  queue_count : QueueCount;
  update : Update;            -- edge 3
  written : Written;          -- entry written to the macro at the last edge
  record_read : Written;      -- head-record read in a free read cycle

  -- ingress
  stage1 : Beat;
  stage2 : Beat;
  context_finish : boolean;   -- held for later beats of a finishing completion
  context_slot : Slot;
  line_register : Written;    -- line on line_* at the last edge (line index in length)

  -- order engine
  slot_tag : array [Slot] of Tag;
  slot_done : array [Slot] of boolean;
  allocate : Slot;
  in_use : SlotCount;
  head : Slot;
  head_record : HeadRecord;
  cache : HeadRecord;
  record_request : boolean;
  pending_line : array [Line] of boolean;   -- finish_lines of the head
  seen_line : array [Line] of boolean;
  lines_read : Lines;

  -- link partner and checks
  announced : array [Tag] of boolean;
  next_tag : TagCount;                      -- tags are announced in order
  link_remaining : array [Tag] of Lines;
  link_length : array [Tag] of Lines;
  in_beat : boolean;                        -- a multi-beat completion is on rx_
  beat_tag : Tag;
  beat_line : Line;
  line_written : array [Tag] of array [Line] of boolean;
  finish_count : array [Tag] of 0..1;
  left : array [Tag] of boolean;

-- FUNCTIONS
procedure clear_beat(var beat : Beat);
begin
  beat.valid := false;
  undefine beat.header;
  undefine beat.last;
  undefine beat.tag;
  undefine beat.line;
  undefine beat.lines;
  undefine beat.expected;
  undefine beat.data;
end;

procedure clear_record(var entry : HeadRecord);
begin
  entry.valid := false;
  undefine entry.slot;
  undefine entry.entry;
end;

function queue_hit(tag : Tag) : boolean;
begin
  for index : QueueIndex do
    if index < queue_count then
      if queue[index].tag = tag then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Newest value of an entry whose macro read was taken at the last edge.
function forward(tag : Tag; data : Entry) : Entry;
begin
  if update.valid & update.tag = tag then return update.entry; endif;
  for index : QueueIndex do
    if index < queue_count then
      if queue[index].tag = tag then return queue[index].entry; endif;
    endif;
  endfor;
  if written.valid & written.tag = tag then return written.entry; endif;
  return data;
end;

procedure remove_announce(tag : Tag);
var found : boolean;
begin
  found := false;
  for index : QueueIndex do
    if index < queue_count then
      if queue[index].tag = tag then found := true; endif;
      if found & index + 1 < queue_count then
        queue[index] := queue[index + 1];
      endif;
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure check_record(entry : HeadRecord);
begin
  if entry.entry.state != FINISHED | entry.entry.remaining != 0 then
    error "head record is not the finished entry";
  endif;
  if entry.entry.length != link_length[slot_tag[entry.slot]] | entry.entry.slot != entry.slot then
    error "head record belongs to another read";
  endif;
end;

procedure release_head();
var tag : Tag;
begin
  tag := slot_tag[head];
  if finish_count[tag] != 1 then error "read left without finishing once"; endif;
  left[tag] := true;
  slot_done[head] := false;
  undefine slot_tag[head];
  head := (head + 1) % SLOTS;
  in_use := in_use - 1;
  clear_record(head_record);
  lines_read := 0;
  undefine pending_line;
  undefine seen_line;
end;

-- A completion needs an announce taken at an earlier edge.
function rx_may(tag : Tag; action : RxAction) : boolean;
begin
  switch action
  case RX_IDLE:
    return tag = 0;
  case COMPLETION_ONE:
    return !in_beat & announced[tag] & link_remaining[tag] >= 1;
  case COMPLETION_TWO:
    return !in_beat & announced[tag] & link_remaining[tag] >= 2;
  case NEXT_BEAT:
    return in_beat & tag = beat_tag;
  endswitch;
end;

function rq_may(action : RqAction) : boolean;
begin
  return action = RQ_IDLE | (next_tag < TAGS & queue_count < QUEUE_DEPTH & in_use < SLOTS);
end;

-- ONE LCLK EDGE
-- Reads see the macro as it was before the edge, so a read and a write of one
-- entry at the same edge return the old value and need the written register.
procedure edge(tag : Tag; action : RxAction; announce : RqAction);
var
  before : array [Tag] of Entry;
  next_update : Update;
  next_written : Written;
  next_stage1 : Beat;
  next_line : Written;
  entry : Entry;
  loaded : Entry;
  lookup_free : boolean;
  lines : Lines;
begin
  before := table;

  -- EDGE 3: BYTE-COUNT UPDATE
  next_update.valid := false;
  undefine next_update.tag;
  undefine next_update.entry;
  undefine next_update.finished;
  undefine next_update.first_line;
  undefine next_update.lines;
  if stage2.valid & stage2.header then
    entry := forward(stage2.tag, stage2.data);
    if entry.state != OUTSTANDING then
      error "completion for a tag that is not outstanding";
    endif;
    next_update.valid := true;
    next_update.tag := stage2.tag;
    next_update.first_line := entry.length - entry.remaining;
    next_update.lines := stage2.lines;
    entry.remaining := entry.remaining - stage2.lines;
    if entry.remaining != stage2.expected then
      error "byte-count update lost";
    endif;
    next_update.finished := entry.remaining = 0;
    if entry.remaining = 0 then
      entry.state := FINISHED;
      if finish_count[stage2.tag] != 0 then error "read finished twice"; endif;
      finish_count[stage2.tag] := 1;
    endif;
    next_update.entry := entry;
    context_finish := entry.remaining = 0;
    context_slot := entry.slot;
  endif;

  if record_read.valid then
    loaded := forward(record_read.tag, record_read.entry);
  endif;

  -- MACRO WRITE PORT: WRITE-BACK FIRST, THEN ANNOUNCE QUEUE
  next_written.valid := false;
  undefine next_written.tag;
  undefine next_written.entry;
  if update.valid then
    table[update.tag] := update.entry;
    next_written.valid := true;
    next_written.tag := update.tag;
    next_written.entry := update.entry;
  endif;

  -- The announce that a lookup forwarded is written by that completion's write-back.
  if next_update.valid & queue_hit(next_update.tag) then
    remove_announce(next_update.tag);
  elsif !update.valid & queue_count > 0 then
    table[queue[0].tag] := queue[0].entry;
    next_written.valid := true;
    next_written.tag := queue[0].tag;
    next_written.entry := queue[0].entry;
    remove_announce(queue[0].tag);
  endif;

  -- EDGE 3: LINES AND DONE BIT
  next_line.valid := false;
  undefine next_line.tag;
  undefine next_line.entry;
  if stage2.valid then
    line_written[stage2.tag][stage2.line] := true;
    next_line.valid := true;
    next_line.tag := stage2.tag;
    next_line.entry.length := stage2.line;
    if head_record.valid & slot_tag[head] = stage2.tag then
      seen_line[stage2.line] := true;
    endif;
    if stage2.last & context_finish then
      slot_done[context_slot] := true;
    endif;
  endif;

  -- HEAD RECORD FROM THE TABLE
  -- A table read races with finish_* of a single-beat completion, which sets
  -- the done bit at the same edge, so the later of the two is dropped.
  if record_read.valid then
    if !head_record.valid & record_read.tag = slot_tag[head] then
      head_record.valid := true;
      head_record.slot := head;
      head_record.entry := loaded;
      check_record(head_record);
      for line : Line do
        pending_line[line] := false;
        seen_line[line] := true;
      endfor;
    endif;
    record_read.valid := false;
    undefine record_read.tag;
    undefine record_read.entry;
  endif;

  -- DRAIN
  if head_record.valid then
    if lines_read = head_record.entry.length then
      release_head();
    elsif !pending_line[lines_read] | seen_line[lines_read] then
      if !line_written[slot_tag[head]][lines_read] then
        error "drain read a line before it was written";
      endif;
      lines_read := lines_read + 1;
    endif;
  endif;

  -- EDGE 4: HEAD RELEASE FROM FINISH_*
  -- finish_lines names lines that reach line_* at edge 3 or later, so the line
  -- of edge 3 is taken from the line register and the current one from stage 2.
  if update.valid & update.finished then
    if in_use > 0 & update.entry.slot = head & !head_record.valid then
      head_record.valid := true;
      head_record.slot := head;
      head_record.entry := update.entry;
      check_record(head_record);
      record_request := false;
      for line : Line do
        pending_line[line] := line >= update.first_line & line < update.first_line + update.lines;
        seen_line[line] := false;
      endfor;
      if line_register.valid & line_register.tag = update.tag then
        seen_line[line_register.entry.length] := true;
      endif;
      if stage2.valid & stage2.tag = update.tag then
        seen_line[stage2.line] := true;
      endif;
    elsif !cache.valid then
      cache.valid := true;
      cache.slot := update.entry.slot;
      cache.entry := update.entry;
    endif;
  endif;
  line_register := next_line;

  -- NEW HEAD: CACHE, ELSE A TABLE READ IN A FREE READ CYCLE
  lookup_free := !(stage1.valid & stage1.header);
  if in_use > 0 & !head_record.valid & !record_read.valid & !record_request then
    -- A cached record may come from a completion whose later beats are still
    -- on rx_, so it is used only once the slot's done bit is set.
    if cache.valid & cache.slot = head & slot_done[head] then
      head_record := cache;
      check_record(head_record);
      clear_record(cache);
      record_request := false;
      for line : Line do
        pending_line[line] := false;
        seen_line[line] := true;
      endfor;
    elsif slot_done[head] then
      record_request := true;
    endif;
  endif;
  if record_request & lookup_free then
    record_read.valid := true;
    record_read.tag := slot_tag[head];
    record_read.entry := before[slot_tag[head]];
    record_request := false;
  endif;

  -- EDGE 2: LOOKUP
  stage2 := stage1;
  if stage1.valid & stage1.header then
    stage2.data := before[stage1.tag];
  endif;

  update := next_update;
  written := next_written;

  -- RX_ AND RQ_ AT THIS EDGE
  if announce != RQ_IDLE then
    announced[next_tag] := true;
    link_length[next_tag] := (announce = ANNOUNCE_ONE) ? 1 : 2;
    link_remaining[next_tag] := link_length[next_tag];
    queue[queue_count].tag := next_tag;
    queue[queue_count].entry.state := OUTSTANDING;
    queue[queue_count].entry.length := link_length[next_tag];
    queue[queue_count].entry.remaining := link_length[next_tag];
    queue[queue_count].entry.slot := allocate;
    queue_count := queue_count + 1;
    slot_tag[allocate] := next_tag;
    allocate := (allocate + 1) % SLOTS;
    in_use := in_use + 1;
    next_tag := next_tag + 1;
  endif;

  clear_beat(next_stage1);
  switch action
  case COMPLETION_ONE, COMPLETION_TWO:
    lines := (action = COMPLETION_ONE) ? 1 : 2;
    next_stage1.valid := true;
    next_stage1.header := true;
    next_stage1.tag := tag;
    next_stage1.line := link_length[tag] - link_remaining[tag];
    next_stage1.lines := lines;
    link_remaining[tag] := link_remaining[tag] - lines;
    next_stage1.expected := link_remaining[tag];
    next_stage1.last := lines = 1;
    if lines = 2 then
      in_beat := true;
      beat_tag := tag;
      beat_line := next_stage1.line + 1;
    endif;
  case NEXT_BEAT:
    next_stage1.valid := true;
    next_stage1.header := false;
    next_stage1.tag := tag;
    next_stage1.line := beat_line;
    next_stage1.last := true;
    in_beat := false;
    undefine beat_tag;
    undefine beat_line;
  else
  endswitch;
  stage1 := next_stage1;
end;

procedure reset_all();
begin
  for tag : Tag do
    table[tag].state := IDLE;
    undefine table[tag].length;
    undefine table[tag].remaining;
    undefine table[tag].slot;
    announced[tag] := false;
    undefine link_remaining[tag];
    undefine link_length[tag];
    for line : Line do line_written[tag][line] := false; endfor;
    finish_count[tag] := 0;
    left[tag] := false;
  endfor;
  undefine queue;
  queue_count := 0;
  next_tag := 0;
  update.valid := false;
  undefine update.tag;
  undefine update.entry;
  undefine update.finished;
  undefine update.first_line;
  undefine update.lines;
  written.valid := false;
  undefine written.tag;
  undefine written.entry;
  record_read.valid := false;
  undefine record_read.tag;
  undefine record_read.entry;
  line_register.valid := false;
  undefine line_register.tag;
  undefine line_register.entry;
  clear_beat(stage1);
  clear_beat(stage2);
  context_finish := false;
  undefine context_slot;
  undefine slot_tag;
  for slot : Slot do slot_done[slot] := false; endfor;
  allocate := 0;
  in_use := 0;
  head := 0;
  clear_record(head_record);
  clear_record(cache);
  record_request := false;
  undefine pending_line;
  undefine seen_line;
  lines_read := 0;
  in_beat := false;
  undefine beat_tag;
  undefine beat_line;
end;

startstate
begin
  reset_all();
end;

ruleset tag : Tag; action : RxAction; announce : RqAction do
  rule "lclk edge"
    rx_may(tag, action) & rq_may(announce) & !(forall other : Tag do left[other] endforall)
  ==>
  begin
    edge(tag, action, announce);
  end;
endruleset;

-- Start over at the end, so the end is not taken for a deadlock.
rule "every read has left"
  forall other : Tag do left[other] endforall
==>
begin
  reset_all();
end;

invariant "done only after every line is written"
  forall slot : Slot do
    slot_done[slot] -> (forall line : Line do
      line < link_length[slot_tag[slot]] -> line_written[slot_tag[slot]][line] endforall)
  endforall;
