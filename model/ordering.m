-- Ordering of posted writes, a request and a split read on the way to eg_.

const
  POSTED_COUNT : 3;
  WINDOW : 2;
  PARTS : 2;

type
  Version : 0..POSTED_COUNT;
  PostedIndex : 1..POSTED_COUNT;
  Part : 1..PARTS;
  PartCount : 0..PARTS;
  Id : 0..1;
  RequestState : enum { REQUEST_UNSENT, REQUEST_HELD, REQUEST_LEFT };
  ReadState : enum { READ_OUTSTANDING, READ_FINISHED, READ_LEFT };

var
  -- link partner
  posted_received : Version;
  posted_requester : array [PostedIndex] of Id;

  -- request
  request_state : RequestState;
  request_requester : Id;
  request_ro : boolean;
  request_ido : boolean;
  request_stamp : Version;

  -- read, as the tag entry holds it
  read_state : ReadState;
  parts_received : PartCount;
  read_ro : boolean;
  read_ido : boolean;
  read_completer : Id;
  read_stamp : Version;

  -- each completion as sent, for the checker
  part_ro : array [Part] of boolean;
  part_ido : array [Part] of boolean;
  part_stamp : array [Part] of Version;
  part_completer : array [Part] of Id;

  -- fabric
  posted_left : Version;

-- RELEASE RULES OF THE BLOCK
function in_window(index : PostedIndex) : boolean;
begin
  return index <= posted_left + WINDOW;
end;

function request_may_leave() : boolean;
begin
  for index : PostedIndex do
    if index > posted_left & index <= request_stamp then
      if !in_window(index) then return false; endif;
      if !(request_ido & request_requester != posted_requester[index]) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function completion_may_leave() : boolean;
begin
  for index : PostedIndex do
    if index > posted_left & index <= read_stamp then
      if !in_window(index) then return false; endif;
      if !(read_ro | (read_ido & read_completer != posted_requester[index])) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- CHECKS AT EG_
-- A TLP that leaves ahead of a posted write received before it must be allowed
-- to pass that write by its own attributes. For the read every completion is
-- checked, because each carries data written after the posted TLPs before it.
procedure check_request();
begin
  for index : PostedIndex do
    if index > posted_left & index <= request_stamp then
      if request_ro & !request_ido then
        error "request passed a posted write on RO";
      endif;
      if !(request_ido & request_requester != posted_requester[index]) then
        error "request passed a posted write";
      endif;
    endif;
  endfor;
end;

procedure check_completion();
begin
  for part : Part do
    if part <= parts_received then
      for index : PostedIndex do
        if index > posted_left & index <= part_stamp[part] then
          if !(part_ro[part] | (part_ido[part] & part_completer[part] != posted_requester[index])) then
            error "completion data older than a posted write it passed";
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure reset_all();
begin
  posted_received := 0;
  undefine posted_requester;
  request_state := REQUEST_UNSENT;
  undefine request_requester;
  undefine request_ro;
  undefine request_ido;
  undefine request_stamp;
  read_state := READ_OUTSTANDING;
  parts_received := 0;
  read_ro := true;
  read_ido := true;
  undefine read_completer;
  undefine read_stamp;
  undefine part_ro;
  undefine part_ido;
  undefine part_stamp;
  undefine part_completer;
  posted_left := 0;
end;

startstate
begin
  reset_all();
end;

-- RX_
ruleset requester : Id do
  rule "posted write received"
    posted_received < POSTED_COUNT
  ==>
  begin
    posted_received := posted_received + 1;
    posted_requester[posted_received] := requester;
  end;
endruleset;

ruleset requester : Id; ro : boolean; ido : boolean do
  rule "request received"
    request_state = REQUEST_UNSENT
  ==>
  begin
    request_state := REQUEST_HELD;
    request_requester := requester;
    request_ro := ro;
    request_ido := ido;
    request_stamp := posted_received;
  end;
endruleset;

-- The completer ID is the same for every completion of one read, and the link
-- partner sends nothing for the read after its last completion.
ruleset completer : Id; ro : boolean; ido : boolean; last : boolean do
  rule "completion received"
    parts_received < PARTS
    & read_state = READ_OUTSTANDING
    & (parts_received = 0 | completer = read_completer)
    & (parts_received = PARTS - 1 -> last)
  ==>
  begin
    if read_state != READ_OUTSTANDING then
      error "completion for a read that is not outstanding";
    endif;
    parts_received := parts_received + 1;
    part_ro[parts_received] := ro;
    part_ido[parts_received] := ido;
    part_stamp[parts_received] := posted_received;
    part_completer[parts_received] := completer;
    read_ro := read_ro & ro;
    read_ido := read_ido & ido;
    read_completer := completer;
    if last then
      read_state := READ_FINISHED;
      read_stamp := posted_received;
    endif;
  end;
endruleset;

-- EG_
rule "posted write leaves"
  posted_left < posted_received
==>
begin
  posted_left := posted_left + 1;
  undefine posted_requester[posted_left];
end;

rule "request leaves"
  request_state = REQUEST_HELD & request_may_leave()
==>
begin
  check_request();
  request_state := REQUEST_LEFT;
  undefine request_requester;
  undefine request_ro;
  undefine request_ido;
  undefine request_stamp;
end;

rule "completion leaves"
  read_state = READ_FINISHED & completion_may_leave()
==>
begin
  check_completion();
  read_state := READ_LEFT;
  undefine read_ro;
  undefine read_ido;
  undefine read_completer;
  undefine read_stamp;
  undefine part_ro;
  undefine part_ido;
  undefine part_stamp;
  undefine part_completer;
end;

-- Start over at the end, so the end is not taken for a deadlock.
rule "all left"
  posted_left = POSTED_COUNT & request_state = REQUEST_LEFT & read_state = READ_LEFT
==>
begin
  reset_all();
end;

invariant "posted writes leave in order"
  posted_left <= posted_received;

invariant "a finished read has all its parts"
  read_state = READ_OUTSTANDING | parts_received >= 1;
