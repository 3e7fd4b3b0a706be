const
  QUEUE_DEPTH: 3;
  WB_LINES: 2;
  WRITE_CREDIT: 1;
  READ_CREDIT: 2;
  HOLDOFF_MAX: 1;
  STALL_LIMIT: 6;

type
  slot_t: 0..QUEUE_DEPTH-1;
  line_t: scalarset(2);
  id_t: scalarset(2);
  wb_t: 0..WB_LINES-1;
  sector_t: 0..1;
  mask_t: array[sector_t] of boolean;
  holdoff_t: 0..HOLDOFF_MAX;

  rmw_t: enum {rmw_none, rmw_read, rmw_merge, rmw_final};
  entry_t: record
    valid: boolean;
    write: boolean;
    rmw: rmw_t;
    line: line_t;
    id: id_t;
    wb: wb_t;
  end;

  kind_t: enum {no_request, read, write, partial};
  request_t: record
    kind: kind_t;
    line: line_t;
    id: id_t;
  end;

  pending_read_t: record
    rmw: boolean;
    wb: wb_t;
  end;

var
  -- scheduler tables
  entry: array[slot_t] of entry_t;
  older: array[slot_t] of array[slot_t] of boolean;
  depends: array[slot_t] of array[slot_t] of boolean;
  eligible: array[slot_t] of boolean;
  mask: array[wb_t] of mask_t;
  write_credit: 0..WRITE_CREDIT;
  read_credit: 0..READ_CREDIT;
  bank_ready: boolean;
  holdoff_count: holdoff_t;
  holdoff: holdoff_t;

  -- write path, link and merge around the scheduler
  wb_busy: array[wb_t] of boolean;
  write_data: array[1..WRITE_CREDIT] of wb_t;
  write_data_count: 0..WRITE_CREDIT;
  read_return: array[1..READ_CREDIT] of pending_read_t;
  read_return_count: 0..READ_CREDIT;
  merge: array[1..WB_LINES] of wb_t;
  merge_count: 0..WB_LINES;

  -- reference order and progress
  order: array[1..QUEUE_DEPTH] of slot_t;
  order_count: 0..QUEUE_DEPTH;
  since_grant: 0..HOLDOFF_MAX+1;
  stall: 0..STALL_LIMIT;

function write_phase(e: entry_t): boolean;
begin
  return e.write & e.rmw != rmw_read;
end;

procedure clock(request: request_t; bank_in: boolean; space: boolean;
                write_return: boolean; read_return_in: boolean; merge_done: boolean);
var
  grant: boolean;
  g: slot_t;
  grant_write: boolean;
  leave: boolean;
  credit_left: 0..READ_CREDIT;
  holdoff_next: holdoff_t;
  next_eligible: array[slot_t] of boolean;
  n: slot_t;
  found: boolean;
  b: wb_t;
  position: 1..QUEUE_DEPTH;
  cooperative: boolean;
begin
  -- pick
  grant := false;
  for i: slot_t do
    if eligible[i] then
      if forall j: slot_t do !(eligible[j] & older[i][j]) end then
        if grant then
          error "two entries win the pick";
        end;
        grant := true;
        g := i;
      end;
    end;
  end;

  -- grant checks against the reference order
  grant_write := false;
  leave := false;
  if grant then
    alias e: entry[g] do
      if !e.valid then
        error "grant of an empty entry";
      end;
      if e.rmw = rmw_merge then
        error "grant of an entry that waits for its merge";
      end;
      grant_write := write_phase(e);
      leave := e.rmw != rmw_read;

      position := 1;
      while order[position] != g do
        if entry[order[position]].line = e.line then
          error "grant overtakes an older entry to the same line";
        end;
        if !e.write & !entry[order[position]].write & entry[order[position]].id = e.id then
          error "read overtakes an older read with the same id";
        end;
        if eligible[order[position]] then
          error "grant is not the oldest eligible entry";
        end;
        position := position + 1;
      end;

      if grant_write then
        if write_credit = 0 then
          error "write-data credit overdrawn";
        end;
        if !(mask[e.wb][0] & mask[e.wb][1]) then
          error "write granted with a mask other than the merged or full one";
        end;
      else
        if read_credit = 0 then
          error "read credit overdrawn";
        end;
      end;

      if since_grant <= holdoff then
        error "bank granted again within its hold-off";
      end;
    end;
  end;

  -- next eligibility from the registered tables and this cycle's grant
  if grant then
    holdoff_next := holdoff;
  elsif holdoff_count > 0 then
    holdoff_next := holdoff_count - 1;
  else
    holdoff_next := 0;
  end;
  for i: slot_t do
    next_eligible[i] := false;
    if entry[i].valid & !(grant & g = i) & entry[i].rmw != rmw_merge then
      if write_phase(entry[i]) then
        credit_left := write_credit - ((grant & grant_write) ? 1 : 0);
      else
        credit_left := read_credit - ((grant & !grant_write) ? 1 : 0);
      end;
      next_eligible[i] := (forall j: slot_t do !depends[i][j] end)
                        & bank_ready & holdoff_next = 0 & space & credit_left > 0;
    end;
  end;

  -- credit returns and merge completion
  if write_return then
    b := write_data[1];
    for k := 1 to WRITE_CREDIT do
      if k < write_data_count then
        write_data[k] := write_data[k + 1];
      end;
    end;
    undefine write_data[write_data_count];
    write_data_count := write_data_count - 1;
    wb_busy[b] := false;
    undefine mask[b];
    write_credit := write_credit + 1;
  end;

  if read_return_in then
    if read_return[1].rmw then
      merge_count := merge_count + 1;
      merge[merge_count] := read_return[1].wb;
    end;
    for k := 1 to READ_CREDIT do
      if k < READ_CREDIT then
        read_return[k] := read_return[k + 1];
      end;
    end;
    undefine read_return[READ_CREDIT];
    read_return_count := read_return_count - 1;
    read_credit := read_credit + 1;
  end;

  if merge_done then
    b := merge[1];
    for k := 1 to WB_LINES do
      if k < merge_count then
        merge[k] := merge[k + 1];
      end;
    end;
    undefine merge[merge_count];
    merge_count := merge_count - 1;
    found := false;
    for i: slot_t do
      if entry[i].valid then
        if entry[i].write & entry[i].wb = b then
          if entry[i].rmw != rmw_merge | found then
            error "merge done for an entry that does not wait for it";
          end;
          found := true;
          entry[i].rmw := rmw_final;
          mask[b][0] := true;
          mask[b][1] := true;
        end;
      end;
    end;
    if !found then
      error "merge done for no entry";
    end;
  end;

  -- grant into the command skid
  if grant then
    alias e: entry[g] do
      if grant_write then
        write_credit := write_credit - 1;
        write_data_count := write_data_count + 1;
        write_data[write_data_count] := e.wb;
      else
        read_credit := read_credit - 1;
        read_return_count := read_return_count + 1;
        read_return[read_return_count].rmw := e.rmw = rmw_read;
        if e.rmw = rmw_read then
          read_return[read_return_count].wb := e.wb;
        end;
      end;

      if leave then
        for i: slot_t do
          depends[i][g] := false;
          undefine older[i][g];
        end;
        undefine older[g];
        undefine depends[g];
        undefine e;
        e.valid := false;

        position := 1;
        while order[position] != g do
          position := position + 1;
        end;
        for k := 1 to QUEUE_DEPTH do
          if k >= position & k < order_count then
            order[k] := order[k + 1];
          end;
        end;
        undefine order[order_count];
        order_count := order_count - 1;
      else
        e.rmw := rmw_merge;
      end;
    end;
  end;

  -- insertion into the lowest free entry
  if request.kind != no_request then
    found := false;
    for i: slot_t do
      if !found & !entry[i].valid & !(grant & leave & g = i) then
        n := i;
        found := true;
      end;
    end;
    if !found then
      error "insert without a free entry";
    end;

    alias e: entry[n] do
      e.valid := true;
      e.write := request.kind != read;
      e.rmw := (request.kind = partial) ? rmw_read : rmw_none;
      e.line := request.line;
      if request.kind = read then
        e.id := request.id;
      else
        found := false;
        for c: wb_t do
          if !found & !wb_busy[c] then
            b := c;
            found := true;
          end;
        end;
        wb_busy[b] := true;
        e.wb := b;
        mask[b][0] := request.kind = write;
        mask[b][1] := true;
      end;

      for j: slot_t do
        older[j][n] := false;
        depends[j][n] := false;
        if j = n | !entry[j].valid then
          older[n][j] := false;
          depends[n][j] := false;
        else
          older[n][j] := true;
          depends[n][j] := entry[j].line = e.line
                         | (!e.write & !entry[j].write & entry[j].id = e.id);
        end;
      end;
    end;

    order_count := order_count + 1;
    order[order_count] := n;
  end;

  -- registers
  cooperative := bank_in & space
               & (write_data_count > 0 -> write_return)
               & (read_return_count > 0 -> read_return_in)
               & (merge_count > 0 -> merge_done);
  if grant | order_count = 0 | !cooperative then
    stall := 0;
  elsif stall = STALL_LIMIT then
    error "no grant for too many cycles with every input ready";
  else
    stall := stall + 1;
  end;

  if grant then
    since_grant := 1;
  elsif since_grant <= HOLDOFF_MAX then
    since_grant := since_grant + 1;
  end;

  eligible := next_eligible;
  holdoff_count := holdoff_next;
  bank_ready := bank_in;
end;

function free_entry(): boolean;
begin
  return exists i: slot_t do !entry[i].valid end;
end;

function free_wb(): boolean;
begin
  return exists c: wb_t do !wb_busy[c] end;
end;

ruleset h: holdoff_t do
startstate "reset"
begin
  for i: slot_t do
    undefine entry[i];
    entry[i].valid := false;
    eligible[i] := false;
  end;
  undefine older;
  for i: slot_t do
    for j: slot_t do
      depends[i][j] := false;
    end;
  end;
  undefine mask;
  write_credit := WRITE_CREDIT;
  read_credit := READ_CREDIT;
  bank_ready := false;
  holdoff_count := 0;
  holdoff := h;

  for c: wb_t do
    wb_busy[c] := false;
  end;
  undefine write_data;
  write_data_count := 0;
  undefine read_return;
  read_return_count := 0;
  undefine merge;
  merge_count := 0;

  undefine order;
  order_count := 0;
  since_grant := HOLDOFF_MAX + 1;
  stall := 0;
end;
end;

-- one firing is one clock edge with its inputs
ruleset bank_in: boolean; space: boolean; write_return: boolean;
        read_return_in: boolean; merge_done: boolean do

  rule "cycle"
    (write_return -> write_data_count > 0)
    & (read_return_in -> read_return_count > 0)
    & (merge_done -> merge_count > 0)
  ==>
  var request: request_t;
  begin
    undefine request;
    request.kind := no_request;
    clock(request, bank_in, space, write_return, read_return_in, merge_done);
  end;

  ruleset line: line_t do
    ruleset kind: kind_t do
      rule "cycle with write insert"
        (kind = write | kind = partial) & free_entry() & free_wb()
        & (write_return -> write_data_count > 0)
        & (read_return_in -> read_return_count > 0)
        & (merge_done -> merge_count > 0)
      ==>
      var request: request_t;
      begin
        undefine request;
        request.kind := kind;
        request.line := line;
        clock(request, bank_in, space, write_return, read_return_in, merge_done);
      end;
    end;

    ruleset id: id_t do
      rule "cycle with read insert"
        free_entry()
        & (write_return -> write_data_count > 0)
        & (read_return_in -> read_return_count > 0)
        & (merge_done -> merge_count > 0)
      ==>
      var request: request_t;
      begin
        undefine request;
        request.kind := read;
        request.line := line;
        request.id := id;
        clock(request, bank_in, space, write_return, read_return_in, merge_done);
      end;
    end;
  end;
end;

invariant "credits match the link"
  write_credit + write_data_count = WRITE_CREDIT
  & read_credit + read_return_count = READ_CREDIT;

invariant "one entry per wb line"
  forall i: slot_t do forall j: slot_t do
    i != j & entry[i].valid & entry[j].valid & entry[i].write & entry[j].write
      -> entry[i].wb != entry[j].wb
  end end;

invariant "reference order holds every valid entry"
  forall i: slot_t do
    entry[i].valid = exists k: 1..QUEUE_DEPTH do k <= order_count & order[k] = i end
  end;
