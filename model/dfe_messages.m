const
  LINE_COUNT: 2;
  ID_COUNT: 2;
  WRITE_BUDGET: 2;
  READ_BUDGET: 2;
  AW_DEPTH: 2;
  B_DEPTH: 2;
  BUFFER_LINES: 2;
  QUEUE_DEPTH: 3;
  WRITE_CREDIT: 1;
  READ_CREDIT: 2;
  BACKEND_DEPTH: 2;

type
  line_t: scalarset(LINE_COUNT);
  id_t: scalarset(ID_COUNT);
  byte_t: 0..3;
  sector_t: 0..1;
  version_t: 0..WRITE_BUDGET;
  write_t: 1..WRITE_BUDGET;
  read_t: 1..READ_BUDGET;
  serial_t: 1..WRITE_BUDGET + READ_BUDGET;
  wb_t: scalarset(BUFFER_LINES);
  rb_t: scalarset(BUFFER_LINES);
  data_t: array[byte_t] of version_t;
  mask_t: array[sector_t] of boolean;

  -- byte 0 and 1 form sector 0, byte 2 and 3 sector 1
  kind_t: enum {full, upper, low_a, low_b};

  write_state_t: enum {w_none, w_address, w_data, w_done};
  write_request_t: record
    state: write_state_t;
    id: id_t;
    line: line_t;
    kind: kind_t;
    dependent: boolean;
    reads_before: 0..READ_BUDGET;
  end;

  read_state_t: enum {r_none, r_address, r_done};
  read_request_t: record
    state: read_state_t;
    id: id_t;
    line: line_t;
    expect: data_t;
    floor: data_t;
  end;

  aw_entry_t: record
    id: id_t;
    line: line_t;
    kind: kind_t;
    wb: wb_t;
    serial: write_t;
    complete: boolean;
  end;

  wb_state_t: enum {wb_free, wb_wait, wb_full, wb_merged};
  wb_line_t: record
    state: wb_state_t;
    kind: kind_t;
    serial: write_t;
    data: data_t;
  end;

  rb_state_t: enum {rb_free, rb_wait, rb_full};
  rb_line_t: record
    state: rb_state_t;
    serial: read_t;
    data: data_t;
  end;

  rmw_t: enum {rmw_none, rmw_read, rmw_merge, rmw_final};
  entry_t: record
    write: boolean;
    rmw: rmw_t;
    line: line_t;
    id: id_t;
    wb: wb_t;
    rb: rb_t;
    mask: mask_t;
    serial: serial_t;
  end;

  command_t: record
    write: boolean;
    rmw_read: boolean;
    line: line_t;
    wb: wb_t;
    rb: rb_t;
    mask: mask_t;
    serial: serial_t;
    has_data: boolean;
    data: data_t;
  end;

  return_t: record
    rmw_read: boolean;
    wb: wb_t;
    rb: rb_t;
    serial: serial_t;
  end;

  write_job_t: record
    wb: wb_t;
    serial: write_t;
  end;

  response_t: record
    id: id_t;
    serial: write_t;
  end;

  read_data_t: record
    valid: boolean;
    rmw_read: boolean;
    wb: wb_t;
    rb: rb_t;
    serial: serial_t;
    data: data_t;
  end;

var
  -- noc master
  writes: array[write_t] of write_request_t;
  reads: array[read_t] of read_request_t;
  aw_issued: 0..WRITE_BUDGET;
  w_issued: 0..WRITE_BUDGET;
  b_received: 0..WRITE_BUDGET;
  ar_issued: 0..READ_BUDGET;
  visible: array[line_t] of data_t;

  -- write path
  aw_fifo: array[1..AW_DEPTH] of aw_entry_t;
  aw_count: 0..AW_DEPTH;
  wb: array[wb_t] of wb_line_t;
  b_fifo: array[1..B_DEPTH] of response_t;
  b_count: 0..B_DEPTH;

  -- scheduler queue, oldest first
  queue: array[1..QUEUE_DEPTH] of entry_t;
  queue_count: 0..QUEUE_DEPTH;
  shadow: array[line_t] of data_t;

  -- back-end link
  skid_valid: boolean;
  skid: command_t;
  write_credit: 0..WRITE_CREDIT;
  read_credit: 0..READ_CREDIT;
  write_jobs: array[1..WRITE_CREDIT] of write_job_t;
  write_job_count: 0..WRITE_CREDIT;
  returns: array[1..READ_CREDIT] of return_t;
  return_count: 0..READ_CREDIT;
  merge_done_valid: boolean;
  merge_done: wb_t;

  -- read path
  rb: array[rb_t] of rb_line_t;
  r_order: array[1..BUFFER_LINES] of rb_t;
  r_count: 0..BUFFER_LINES;

  -- back end
  backend: array[1..BACKEND_DEPTH] of command_t;
  backend_count: 0..BACKEND_DEPTH;
  backend_read: read_data_t;
  memory: array[line_t] of data_t;

function strobed(kind: kind_t; b: byte_t): boolean;
begin
  switch kind
  case full: return true;
  case upper: return b >= 2;
  case low_a: return b = 0;
  case low_b: return b = 1;
  end;
end;

function partial(kind: kind_t): boolean;
begin
  return kind = low_a | kind = low_b;
end;

function sector_full(kind: kind_t; s: sector_t): boolean;
begin
  return kind = full | (kind = upper & s = 1);
end;

-- a dependent write holds its W until a read issued after its AW has its R
function w_allowed(n: write_t): boolean;
begin
  if !writes[n].dependent then
    return true;
  end;
  return exists r: read_t do
    r > writes[n].reads_before & reads[r].state = r_done
  end;
end;

function eligible(i: 1..QUEUE_DEPTH): boolean;
begin
  if i > queue_count then
    return false;
  end;
  alias e: queue[i] do
    if e.rmw = rmw_merge then
      return false;
    end;
    for j := 1 to QUEUE_DEPTH do
      if j < i then
        if queue[j].line = e.line then
          return false;
        end;
        if !e.write & !queue[j].write & queue[j].id = e.id then
          return false;
        end;
      end;
    end;
    if e.write & e.rmw != rmw_read then
      return write_credit > 0;
    end;
    return read_credit > 0;
  end;
end;

procedure queue_remove(i: 1..QUEUE_DEPTH);
begin
  for j := 1 to QUEUE_DEPTH do
    if j >= i & j < QUEUE_DEPTH then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH];
  queue_count := queue_count - 1;
end;

function quiescent(): boolean;
begin
  return aw_issued = WRITE_BUDGET & ar_issued = READ_BUDGET
       & (forall n: write_t do writes[n].state = w_done end)
       & (forall r: read_t do reads[r].state = r_done end)
       & queue_count = 0 & !skid_valid & backend_count = 0
       & write_job_count = 0 & (forall b: wb_t do wb[b].state = wb_free end);
end;

startstate
begin
  undefine writes;
  undefine reads;
  for n: write_t do
    writes[n].state := w_none;
  end;
  for r: read_t do
    reads[r].state := r_none;
  end;
  aw_issued := 0;
  w_issued := 0;
  b_received := 0;
  ar_issued := 0;
  for l: line_t do
    for b: byte_t do
      visible[l][b] := 0;
      shadow[l][b] := 0;
      memory[l][b] := 0;
    end;
  end;

  undefine aw_fifo;
  aw_count := 0;
  undefine wb;
  undefine rb;
  for b: wb_t do
    wb[b].state := wb_free;
  end;
  for b: rb_t do
    rb[b].state := rb_free;
  end;
  undefine b_fifo;
  b_count := 0;

  undefine queue;
  queue_count := 0;

  skid_valid := false;
  undefine skid;
  write_credit := WRITE_CREDIT;
  read_credit := READ_CREDIT;
  undefine write_jobs;
  write_job_count := 0;
  undefine returns;
  return_count := 0;
  merge_done_valid := false;
  undefine merge_done;
  undefine r_order;
  r_count := 0;

  undefine backend;
  backend_count := 0;
  undefine backend_read;
  backend_read.valid := false;
end;

-- aw handshake
-- the b fifo entry is taken at aw, because a wb line can be freed before its b leaves
ruleset id: id_t; line: line_t; kind: kind_t; dependent: boolean; b: wb_t do
rule "aw"
  aw_issued < WRITE_BUDGET & aw_count < AW_DEPTH & aw_count + b_count < B_DEPTH
  & wb[b].state = wb_free & (!dependent | ar_issued < READ_BUDGET)
==>
var n: write_t;
begin
  n := aw_issued + 1;
  aw_issued := n;
  writes[n].state := w_address;
  writes[n].id := id;
  writes[n].line := line;
  writes[n].kind := kind;
  writes[n].dependent := dependent;
  if dependent then
    writes[n].reads_before := ar_issued;
  end;

  wb[b].state := wb_wait;
  wb[b].kind := kind;
  wb[b].serial := n;

  aw_count := aw_count + 1;
  aw_fifo[aw_count].id := id;
  aw_fifo[aw_count].line := line;
  aw_fifo[aw_count].kind := kind;
  aw_fifo[aw_count].wb := b;
  aw_fifo[aw_count].serial := n;
  aw_fifo[aw_count].complete := false;
end;
end;

-- w beats of the oldest write without data
rule "w"
  w_issued < aw_issued & w_allowed(w_issued + 1)
  & exists i: 1..AW_DEPTH do i <= aw_count & !aw_fifo[i].complete end
==>
var n: write_t; i: 1..AW_DEPTH;
begin
  n := w_issued + 1;
  w_issued := n;
  writes[n].state := w_data;

  i := 1;
  while aw_fifo[i].complete do
    i := i + 1;
  end;
  alias a: aw_fifo[i]; line: wb[aw_fifo[i].wb] do
    if a.serial != n | line.state != wb_wait | line.serial != n then
      error "w beats for a write that the block does not expect";
    end;
    for b: byte_t do
      if strobed(a.kind, b) then
        line.data[b] := n;
      end;
    end;
    line.state := wb_full;
    a.complete := true;
  end;
end;

-- insertion once the data is complete, then b
rule "insert write"
  aw_count > 0 & aw_fifo[1].complete & queue_count < QUEUE_DEPTH
==>
begin
  alias a: aw_fifo[1]; e: queue[queue_count + 1] do
    e.write := true;
    e.rmw := partial(a.kind) ? rmw_read : rmw_none;
    e.line := a.line;
    e.id := a.id;
    e.wb := a.wb;
    for s: sector_t do
      e.mask[s] := sector_full(a.kind, s);
    end;
    e.serial := a.serial;

    for b: byte_t do
      if strobed(a.kind, b) then
        shadow[a.line][b] := a.serial;
      end;
    end;

    b_count := b_count + 1;
    b_fifo[b_count].id := a.id;
    b_fifo[b_count].serial := a.serial;
  end;
  queue_count := queue_count + 1;

  for j := 1 to AW_DEPTH do
    if j < AW_DEPTH then
      aw_fifo[j] := aw_fifo[j + 1];
    end;
  end;
  undefine aw_fifo[AW_DEPTH];
  aw_count := aw_count - 1;
end;

rule "b"
  b_count > 0
==>
var n: write_t;
begin
  n := b_fifo[1].serial;
  if writes[n].state != w_data | writes[n].id != b_fifo[1].id then
    error "b for a write that the master does not expect";
  end;
  if n != b_received + 1 then
    error "b out of aw order";
  end;
  b_received := n;
  writes[n].state := w_done;
  for b: byte_t do
    if strobed(writes[n].kind, b) then
      visible[writes[n].line][b] := n;
    end;
  end;
  undefine writes[n].id;
  undefine writes[n].line;
  undefine writes[n].kind;
  undefine writes[n].dependent;
  undefine writes[n].reads_before;

  for j := 1 to B_DEPTH do
    if j < B_DEPTH then
      b_fifo[j] := b_fifo[j + 1];
    end;
  end;
  undefine b_fifo[B_DEPTH];
  b_count := b_count - 1;
end;

-- ar handshake and insertion
ruleset id: id_t; line: line_t; b: rb_t do
rule "ar"
  ar_issued < READ_BUDGET & queue_count < QUEUE_DEPTH & rb[b].state = rb_free
==>
var n: read_t;
begin
  n := ar_issued + 1;
  ar_issued := n;
  reads[n].state := r_address;
  reads[n].id := id;
  reads[n].line := line;
  reads[n].expect := shadow[line];
  reads[n].floor := visible[line];

  rb[b].state := rb_wait;
  rb[b].serial := n;

  queue_count := queue_count + 1;
  alias e: queue[queue_count] do
    e.write := false;
    e.rmw := rmw_none;
    e.line := line;
    e.id := id;
    e.rb := b;
    for s: sector_t do
      e.mask[s] := true;
    end;
    e.serial := n;
  end;
end;
end;

-- any eligible entry, since bank readiness picks among them
ruleset i: 1..QUEUE_DEPTH do
rule "grant"
  !skid_valid & eligible(i)
==>
begin
  alias e: queue[i] do
    skid_valid := true;
    skid.write := e.write & e.rmw != rmw_read;
    skid.rmw_read := e.rmw = rmw_read;
    skid.line := e.line;
    if e.write then
      skid.wb := e.wb;
    else
      skid.rb := e.rb;
    end;
    skid.serial := e.serial;
    skid.has_data := false;
    if skid.write then
      skid.mask := e.mask;
      write_credit := write_credit - 1;
    else
      for s: sector_t do
        skid.mask[s] := true;
      end;
      read_credit := read_credit - 1;
    end;

    if e.rmw = rmw_read then
      e.rmw := rmw_merge;
    else
      queue_remove(i);
    end;
  end;
end;
end;

-- command handshake
rule "command"
  skid_valid & backend_count < BACKEND_DEPTH
==>
begin
  backend_count := backend_count + 1;
  backend[backend_count] := skid;
  if skid.write then
    if write_job_count = WRITE_CREDIT then
      error "write data fifo overrun";
    end;
    write_job_count := write_job_count + 1;
    write_jobs[write_job_count].wb := skid.wb;
    write_jobs[write_job_count].serial := skid.serial;
  else
    if return_count = READ_CREDIT then
      error "return fifo overrun";
    end;
    return_count := return_count + 1;
    returns[return_count].rmw_read := skid.rmw_read;
    if skid.rmw_read then
      returns[return_count].wb := skid.wb;
    else
      returns[return_count].rb := skid.rb;
    end;
    returns[return_count].serial := skid.serial;
  end;
  skid_valid := false;
  undefine skid;
end;

-- write data, in command order, frees the wb line
rule "write data"
  write_job_count > 0
  & exists k: 1..BACKEND_DEPTH do
      k <= backend_count & backend[k].write & !backend[k].has_data
    end
==>
var k: 1..BACKEND_DEPTH;
begin
  k := 1;
  while !backend[k].write | backend[k].has_data do
    k := k + 1;
  end;
  alias job: write_jobs[1]; line: wb[write_jobs[1].wb]; c: backend[k] do
    if line.state != (partial(line.kind) ? wb_merged : wb_full) | line.serial != job.serial then
      error "write data read from a wb line that the write does not hold";
    end;
    if c.wb != job.wb | c.serial != job.serial then
      error "write data does not match the back end's next write";
    end;
    for b: byte_t do
      if c.mask[b / 2] then
        c.data[b] := line.data[b];
      end;
    end;
    c.has_data := true;
    undefine line;
    line.state := wb_free;
  end;

  for j := 1 to WRITE_CREDIT do
    if j < WRITE_CREDIT then
      write_jobs[j] := write_jobs[j + 1];
    end;
  end;
  undefine write_jobs[WRITE_CREDIT];
  write_job_count := write_job_count - 1;
  write_credit := write_credit + 1;
end;

-- in-order back end
rule "execute"
  backend_count > 0
  & (backend[1].write -> backend[1].has_data)
  & (!backend[1].write -> !backend_read.valid)
==>
begin
  alias c: backend[1] do
    if c.write then
      for b: byte_t do
        if c.mask[b / 2] then
          memory[c.line][b] := c.data[b];
        end;
      end;
    else
      backend_read.valid := true;
      backend_read.rmw_read := c.rmw_read;
      if c.rmw_read then
        backend_read.wb := c.wb;
      else
        backend_read.rb := c.rb;
      end;
      backend_read.serial := c.serial;
      backend_read.data := memory[c.line];
    end;
  end;

  for j := 1 to BACKEND_DEPTH do
    if j < BACKEND_DEPTH then
      backend[j] := backend[j + 1];
    end;
  end;
  undefine backend[BACKEND_DEPTH];
  backend_count := backend_count - 1;
end;

-- read data, with be_rready low for an old line while the merge is busy
rule "read data"
  backend_read.valid & (backend_read.rmw_read -> !merge_done_valid)
==>
begin
  alias d: backend_read do
    if return_count = 0
     | returns[1].rmw_read != d.rmw_read
     | returns[1].serial != d.serial
     | (d.rmw_read & returns[1].wb != d.wb)
     | (!d.rmw_read & returns[1].rb != d.rb) then
      error "read data that the return fifo does not expect";
    end;

    if d.rmw_read then
      alias line: wb[d.wb] do
        if line.state != wb_full | line.serial != d.serial | !partial(line.kind) then
          error "old line for a wb line that is not waiting for a merge";
        end;
        for b: byte_t do
          if !strobed(line.kind, b) then
            line.data[b] := d.data[b];
          end;
        end;
        line.state := wb_merged;
      end;
      merge_done_valid := true;
      merge_done := d.wb;
    else
      alias line: rb[d.rb] do
        if line.state != rb_wait | line.serial != d.serial then
          error "read data for an rb line that is not waiting for it";
        end;
        line.data := d.data;
        line.state := rb_full;
      end;
      r_count := r_count + 1;
      r_order[r_count] := d.rb;
    end;
  end;
  undefine backend_read;
  backend_read.valid := false;

  for j := 1 to READ_CREDIT do
    if j < READ_CREDIT then
      returns[j] := returns[j + 1];
    end;
  end;
  undefine returns[READ_CREDIT];
  return_count := return_count - 1;
  read_credit := read_credit + 1;
end;

-- merged line written back, entry becomes a full write
rule "merge done"
  merge_done_valid
==>
var found: boolean;
begin
  found := false;
  for i := 1 to QUEUE_DEPTH do
    if i <= queue_count then
      if queue[i].write & queue[i].wb = merge_done & queue[i].rmw = rmw_merge then
        if found then
          error "two entries hold one wb line";
        end;
        found := true;
        queue[i].rmw := rmw_final;
        for s: sector_t do
          queue[i].mask[s] := true;
        end;
      end;
    end;
  end;
  if !found then
    error "merge done for no waiting entry";
  end;
  merge_done_valid := false;
  undefine merge_done;
end;

-- r in fill order
rule "r"
  r_count > 0
==>
var n: read_t;
begin
  alias line: rb[r_order[1]] do
    n := line.serial;
    if reads[n].state != r_address then
      error "r for a read that the master does not expect";
    end;
    for m := 1 to READ_BUDGET do
      if m < n & reads[m].state = r_address then
        if reads[m].id = reads[n].id then
          error "r overtakes an older read with the same id";
        end;
      end;
    end;
    for b: byte_t do
      if line.data[b] != reads[n].expect[b] then
        error "read data differs from the queue order";
      end;
      if line.data[b] < reads[n].floor[b] then
        error "read misses a write whose b came before its ar";
      end;
    end;
    reads[n].state := r_done;
    undefine reads[n].id;
    undefine reads[n].line;
    undefine reads[n].expect;
    undefine reads[n].floor;
    undefine line;
    line.state := rb_free;
  end;

  for j := 1 to BUFFER_LINES do
    if j < r_count then
      r_order[j] := r_order[j + 1];
    end;
  end;
  undefine r_order[BUFFER_LINES];
  r_count := r_count - 1;
end;

-- final state, kept so that only an unfinished state is reported as stuck
rule "finished"
  quiescent()
==>
begin
end;

invariant "wb line held by one write"
  forall a: wb_t do forall b: wb_t do
    a != b & wb[a].state != wb_free & wb[b].state != wb_free
      -> wb[a].serial != wb[b].serial
  end end;

invariant "rb line held by one read"
  forall a: rb_t do forall b: rb_t do
    a != b & rb[a].state != rb_free & rb[b].state != rb_free
      -> rb[a].serial != rb[b].serial
  end end;

invariant "credits match the link"
  write_credit + write_job_count + ((skid_valid & skid.write) ? 1 : 0) = WRITE_CREDIT
  & read_credit + return_count + ((skid_valid & !skid.write) ? 1 : 0) = READ_CREDIT;

invariant "memory follows the queue order when idle"
  quiescent() -> forall l: line_t do memory[l] = shadow[l] end;
