const
  CTNS: 3;          -- containers in the SRAM
  QUEUES: 2;        -- one queue per deframer
  BEATS: 4;
  LARGEST: 2;       -- largest frame, reserved at sof
  LIMIT: 3;         -- per-queue limit
  POOL: 3;
  OPQ: 2;           -- list op FIFO depth
  FIDS: 4;
  AGE_MAX: 12;      -- deframer buffer must drain within this
  CHECK_AGE: true;

  -- fault switches, all false for the real pipeline
  FREE_EARLY: false;      -- free a dequeued container before its last beat is read
  PURGE_ANY_TIME: false;  -- post a timer purge while the deframer buffer is busy
  NO_SOF_PURGE: false;    -- sof on a queue with a partial frame appends without purge

type
  ctn_t: 0..CTNS-1;
  cnt_t: 0..CTNS;
  q_t: 0..QUEUES-1;
  beat_t: 0..BEATS-1;
  fid_t: 0..FIDS-1;
  idx_t: 0..LARGEST-1;
  rem_t: 0..LARGEST;
  age_t: 0..AGE_MAX;
  opn_t: 0..OPQ;

  token_t: record
    q: q_t;
    fid: fid_t;
    idx: idx_t;
    eof: boolean;
  end;

  fstate_t: enum { F_IDLE, F_ADMIT, F_DROP };
  op_kind_t: enum { OP_ENQ, OP_PURGE };

  op_t: record
    kind: op_kind_t;
    q: q_t;
    c: ctn_t;
    sof: boolean;
    eof: boolean;
  end;

  qstate_t: record
    head: ctn_t;
    tail: ctn_t;
    ctail: ctn_t;
    pfirst: ctn_t;
    ccount: cnt_t;
    pcount: cnt_t;
  end;

  src_state_t: enum { S_IDLE, S_FULL, S_WRITE, S_POST };

  src_t: record
    st: src_state_t;
    op: op_t;
    tok: token_t;
    beat: beat_t;
    age: age_t;
  end;

  eng_state_t: enum { E_IDLE, E_ENQ1, E_ENQ2, E_PURGE1, E_WALK, E_DEQ1, E_DEQ2 };
  rd_state_t: enum { R_IDLE, R_WAIT, R_BEATS };

var
  -- TABLES
  mem: array [ctn_t] of array [beat_t] of token_t;
  link: array [ctn_t] of ctn_t;
  qs: array [q_t] of qstate_t;
  free_list: array [ctn_t] of ctn_t;    -- entry 0 is the head
  free_count: cnt_t;

  -- ADMISSION
  used: array [q_t] of cnt_t;
  pool_used: cnt_t;
  fstate: array [q_t] of fstate_t;
  remaining: array [q_t] of rem_t;

  -- WRITE PATH
  src: array [q_t] of src_t;
  wr_turn: q_t;

  -- LIST ENGINE
  ops: array [0..OPQ-1] of op_t;
  op_count: opn_t;
  eng: eng_state_t;
  eop: op_t;
  qrd: qstate_t;
  lrd: ctn_t;
  walk_x: ctn_t;
  walk_left: cnt_t;
  walk_q: q_t;
  walk_then_enq: boolean;

  -- READOUT
  ready: array [0..CTNS-1] of q_t;
  ready_count: cnt_t;
  rd: rd_state_t;
  rd_active: boolean;
  rd_q: q_t;
  rd_addr: ctn_t;
  rd_beat: beat_t;
  rd_tok: token_t;

  -- GHOST
  fid: array [q_t] of fid_t;
  next_idx: array [q_t] of idx_t;
  done_fids: array [q_t] of array [0..CTNS-1] of fid_t;
  done_count: array [q_t] of cnt_t;

-- HELPERS

procedure free_push(c: ctn_t);
begin
  assert free_count < CTNS "free list overflow";
  free_list[free_count] := c;
  free_count := free_count + 1;
  undefine mem[c];
  undefine link[c];
end;

function free_pop(): ctn_t;
var c: ctn_t;
begin
  assert free_count > 0 "allocation from an empty free list";
  c := free_list[0];
  for i: 0..CTNS-2 do
    if i + 1 < free_count then
      free_list[i] := free_list[i + 1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_list[free_count];
  return c;
end;

procedure release(q: q_t; n: cnt_t);
begin
  assert used[q] >= n & pool_used >= n "release below zero";
  used[q] := used[q] - n;
  pool_used := pool_used - n;
end;

procedure ops_push(o: op_t);
begin
  ops[op_count] := o;
  op_count := op_count + 1;
end;

procedure ops_pop();
begin
  for i: 0..OPQ-2 do
    if i + 1 < op_count then
      ops[i] := ops[i + 1];
    end;
  end;
  op_count := op_count - 1;
  undefine ops[op_count];
end;

procedure done_pop(q: q_t);
begin
  for i: 0..CTNS-2 do
    if i + 1 < done_count[q] then
      done_fids[q][i] := done_fids[q][i + 1];
    end;
  end;
  done_count[q] := done_count[q] - 1;
  undefine done_fids[q][done_count[q]];
end;

procedure clean_qstate(q: q_t);
begin
  if qs[q].pcount = 0 then undefine qs[q].pfirst; end;
  if qs[q].ccount = 0 then undefine qs[q].ctail; end;
  if qs[q].ccount + qs[q].pcount = 0 then
    undefine qs[q].head;
    undefine qs[q].tail;
  end;
end;

-- Append container c to queue q, using the state read at the start of the op.
procedure enq_append(q: q_t; c: ctn_t; sof: boolean; eof: boolean; s: qstate_t);
var n: qstate_t;
begin
  n := s;
  if n.ccount + n.pcount = 0 then
    n.head := c;
  else
    link[n.tail] := c;
  end;
  n.tail := c;
  if sof then
    n.pfirst := c;
  end;
  n.pcount := n.pcount + 1;
  if eof then
    n.ccount := n.ccount + n.pcount;
    n.pcount := 0;
    n.ctail := c;
    ready[ready_count] := q;
    ready_count := ready_count + 1;
  end;
  qs[q] := n;
  clean_qstate(q);
end;

-- CYCLE

ruleset in0: 0..4; in1: 0..4; space: boolean; purge_ev: 0..QUEUES do
rule "cycle"
  -- skip input choices that cannot change the outcome
  (in0 = 0 | src[0].st = S_IDLE) &
  (in1 = 0 | src[1].st = S_IDLE) &
  (space | (rd = R_IDLE & (rd_active | ready_count > 0))) &
  (purge_ev = 0 | (fstate[purge_ev - 1] = F_ADMIT & (src[purge_ev - 1].st = S_IDLE | PURGE_ANY_TIME)))
==>
var
  tok: token_t;
  o: op_t;
  s: qstate_t;
  c: ctn_t;
  k: 0..4;
  sof: boolean;
  eof: boolean;
  admit: boolean;
  turn: q_t;
  granted: boolean;
  posted: boolean;
  had_partial: boolean;
  pq: q_t;
begin

  -- READOUT BEATS
  if rd = R_BEATS then
    tok := mem[rd_addr][rd_beat];
    if rd_beat = 0 then
      assert tok.q = rd_q "container from another queue";
      if tok.idx = 0 then
        assert done_count[rd_q] > 0 & tok.fid = done_fids[rd_q][0] "frame out of order";
      else
        assert tok.fid = rd_tok.fid & tok.idx = rd_tok.idx + 1 "container out of order";
      end;
      rd_tok := tok;
      if FREE_EARLY then
        free_push(rd_addr);
        release(rd_q, 1);
      end;
    else
      assert tok = rd_tok "beat overwritten";
    end;
    if rd_beat = BEATS - 1 then
      if !FREE_EARLY then
        free_push(rd_addr);
        release(rd_q, 1);
      end;
      if rd_tok.eof then
        done_pop(rd_q);
        rd_active := false;
        undefine rd_q;
        undefine rd_tok;
      end;
      rd := R_IDLE;
      undefine rd_addr;
      undefine rd_beat;
    else
      rd_beat := rd_beat + 1;
    end;
  end;

  -- LIST ENGINE
  switch eng
  case E_IDLE:
    if rd = R_WAIT then
      qrd := qs[rd_q];
      eng := E_DEQ1;
    elsif op_count > 0 then
      eop := ops[0];
      ops_pop();
      qrd := qs[eop.q];
      if eop.kind = OP_ENQ then
        eng := E_ENQ1;
      else
        eng := E_PURGE1;
      end;
    end;

  case E_ENQ1:
    if eop.sof & qrd.pcount > 0 & !NO_SOF_PURGE then
      walk_x := qrd.pfirst;
      walk_left := qrd.pcount;
      walk_q := eop.q;
      walk_then_enq := true;
      qrd.pcount := 0;
      undefine qrd.pfirst;
      if qrd.ccount > 0 then
        qrd.tail := qrd.ctail;
      else
        undefine qrd.head;
        undefine qrd.tail;
      end;
      qs[eop.q] := qrd;
      clean_qstate(eop.q);
      eng := E_WALK;
    else
      enq_append(eop.q, eop.c, eop.sof, eop.eof, qrd);
      undefine eop;
      undefine qrd;
      eng := E_IDLE;
    end;

  case E_ENQ2:
    enq_append(eop.q, eop.c, eop.sof, eop.eof, qrd);
    undefine eop;
    undefine qrd;
    eng := E_IDLE;

  case E_PURGE1:
    if qrd.pcount = 0 then
      undefine eop;
      undefine qrd;
      eng := E_IDLE;
    else
      walk_x := qrd.pfirst;
      walk_left := qrd.pcount;
      walk_q := eop.q;
      walk_then_enq := false;
      s := qrd;
      s.pcount := 0;
      if s.ccount > 0 then
        s.tail := s.ctail;
      end;
      qs[eop.q] := s;
      clean_qstate(eop.q);
      undefine eop;
      undefine qrd;
      eng := E_WALK;
    end;

  case E_WALK:
    c := walk_x;
    if walk_left > 1 then
      walk_x := link[c];
    else
      undefine walk_x;
    end;
    free_push(c);
    release(walk_q, 1);
    walk_left := walk_left - 1;
    if walk_left = 0 then
      undefine walk_q;
      if walk_then_enq then
        eng := E_ENQ2;
      else
        eng := E_IDLE;
      end;
      walk_then_enq := false;
    end;

  case E_DEQ1:
    assert qrd.ccount > 0 "dequeue from a queue with no complete frame";
    rd_addr := qrd.head;
    rd_beat := 0;
    rd := R_BEATS;
    if qrd.ccount + qrd.pcount > 1 then
      lrd := link[qrd.head];
    end;
    eng := E_DEQ2;

  case E_DEQ2:
    s := qrd;
    s.ccount := s.ccount - 1;
    if s.ccount + s.pcount > 0 then
      s.head := lrd;
    end;
    qs[rd_q] := s;
    clean_qstate(rd_q);
    undefine qrd;
    undefine lrd;
    eng := E_IDLE;
  end;

  -- WRITE PATH
  granted := false;
  for i: q_t do
    if src[i].st = S_WRITE then
      mem[src[i].op.c][src[i].beat] := src[i].tok;
      if src[i].beat = BEATS - 1 then
        src[i].st := S_POST;
        undefine src[i].beat;
      else
        src[i].beat := src[i].beat + 1;
        granted := true;
      end;
    end;
  end;

  posted := false;
  for i: q_t do
    if !posted & src[i].st = S_POST & op_count < OPQ then
      posted := true;
      ops_push(src[i].op);
      src[i].st := S_IDLE;
      undefine src[i].op;
      undefine src[i].tok;
      undefine src[i].age;
    end;
  end;

  if !granted then
    for j: q_t do
      turn := (wr_turn + j) % QUEUES;
      if !granted & src[turn].st = S_FULL then
        src[turn].op.c := free_pop();
        src[turn].st := S_WRITE;
        src[turn].beat := 0;
        wr_turn := (turn + 1) % QUEUES;
        granted := true;
      end;
    end;
  end;

  -- ARRIVALS AND ADMISSION
  for i: q_t do
    if i = 0 then k := in0; else k := in1; end;
    if k > 0 & src[i].st = S_IDLE then
      sof := k = 1 | k = 2;
      eof := k = 1 | k = 4;
      admit := false;
      had_partial := fstate[i] = F_ADMIT;

      if sof then
        if fstate[i] = F_ADMIT then
          release(i, remaining[i]);
          remaining[i] := 0;
        end;
        fstate[i] := F_IDLE;
        if used[i] + LARGEST <= LIMIT & pool_used + LARGEST <= POOL then
          used[i] := used[i] + LARGEST;
          pool_used := pool_used + LARGEST;
          remaining[i] := LARGEST - 1;
          fid[i] := (fid[i] + 1) % FIDS;
          next_idx[i] := 0;
          fstate[i] := F_ADMIT;
          admit := true;
        elsif had_partial then
          -- refused sof still clears the partial frame behind it
          undefine src[i].op;
          src[i].op.kind := OP_PURGE;
          src[i].op.q := i;
          src[i].st := S_POST;
          src[i].age := 0;
        end;
        if !admit & !eof then
          fstate[i] := F_DROP;
        end;
      else
        if fstate[i] = F_ADMIT then
          if remaining[i] > 0 then
            remaining[i] := remaining[i] - 1;
            next_idx[i] := next_idx[i] + 1;
            admit := true;
          else
            -- overlong frame is dropped whole
            release(i, remaining[i]);
            remaining[i] := 0;
            fstate[i] := eof ? F_IDLE : F_DROP;
            undefine src[i].op;
            src[i].op.kind := OP_PURGE;
            src[i].op.q := i;
            src[i].st := S_POST;
            src[i].age := 0;
          end;
        elsif fstate[i] = F_DROP & eof then
          fstate[i] := F_IDLE;
        end;
      end;

      if admit then
        tok.q := i;
        tok.fid := fid[i];
        tok.idx := next_idx[i];
        tok.eof := eof;
        src[i].tok := tok;
        undefine src[i].op;
        src[i].op.kind := OP_ENQ;
        src[i].op.q := i;
        src[i].op.sof := sof;
        src[i].op.eof := eof;
        src[i].st := S_FULL;
        src[i].age := 0;
        if eof then
          release(i, remaining[i]);
          remaining[i] := 0;
          fstate[i] := F_IDLE;
          done_fids[i][done_count[i]] := fid[i];
          done_count[i] := done_count[i] + 1;
          undefine next_idx[i];
        end;
      end;
      if fstate[i] != F_ADMIT then
        undefine next_idx[i];
      end;
    end;
  end;

  -- TIMER AND FLUSH PURGE
  if purge_ev > 0 then
    pq := purge_ev - 1;
    if fstate[pq] = F_ADMIT & (src[pq].st = S_IDLE | PURGE_ANY_TIME) & op_count < OPQ then
      release(pq, remaining[pq]);
      remaining[pq] := 0;
      fstate[pq] := F_IDLE;
      undefine next_idx[pq];
      o.kind := OP_PURGE;
      o.q := pq;
      undefine o.c;
      undefine o.sof;
      undefine o.eof;
      if src[pq].st = S_IDLE then
        src[pq].op := o;
        src[pq].st := S_POST;
        src[pq].age := 0;
      else
        ops_push(o);
      end;
    end;
  end;

  -- READOUT START
  if rd = R_IDLE & space & (rd_active | ready_count > 0) then
    if !rd_active then
      rd_q := ready[0];
      for i: 0..CTNS-2 do
        if i + 1 < ready_count then
          ready[i] := ready[i + 1];
        end;
      end;
      ready_count := ready_count - 1;
      undefine ready[ready_count];
      rd_active := true;
    end;
    rd := R_WAIT;
  end;

  -- DEFRAMER BUFFER AGE
  for i: q_t do
    if src[i].st != S_IDLE & CHECK_AGE then
      assert src[i].age < AGE_MAX "deframer buffer not drained in time";
      src[i].age := src[i].age + 1;
    end;
    if !CHECK_AGE then
      undefine src[i].age;
    end;
  end;

end;
end;

-- RESET

startstate "reset"
begin
  undefine mem;
  undefine link;
  for q: q_t do
    undefine qs[q];
    qs[q].ccount := 0;
    qs[q].pcount := 0;
    used[q] := 0;
    fstate[q] := F_IDLE;
    remaining[q] := 0;
    src[q].st := S_IDLE;
    undefine src[q].op;
    undefine src[q].tok;
    undefine src[q].beat;
    undefine src[q].age;
    fid[q] := 0;
    undefine next_idx[q];
    undefine done_fids[q];
    done_count[q] := 0;
  end;
  for c: ctn_t do
    free_list[c] := c;
  end;
  free_count := CTNS;
  pool_used := 0;
  wr_turn := 0;
  undefine ops;
  op_count := 0;
  eng := E_IDLE;
  undefine eop;
  undefine qrd;
  undefine lrd;
  undefine walk_x;
  walk_left := 0;
  undefine walk_q;
  walk_then_enq := false;
  undefine ready;
  ready_count := 0;
  rd := R_IDLE;
  rd_active := false;
  undefine rd_q;
  undefine rd_addr;
  undefine rd_beat;
  undefine rd_tok;
end;

-- OWNERSHIP

function owners(c: ctn_t): cnt_t;
var n: cnt_t; x: ctn_t;
begin
  n := 0;
  for i: 0..CTNS-1 do
    if i < free_count then
      if free_list[i] = c then n := n + 1; end;
    end;
  end;
  for i: q_t do
    if (src[i].st = S_WRITE | src[i].st = S_POST) & src[i].op.kind = OP_ENQ then
      if src[i].op.c = c then n := n + 1; end;
    end;
  end;
  for i: 0..OPQ-1 do
    if i < op_count then
      if ops[i].kind = OP_ENQ then
        if ops[i].c = c then n := n + 1; end;
      end;
    end;
  end;
  if eng = E_ENQ1 | eng = E_ENQ2 | (eng = E_WALK & walk_then_enq) then
    if eop.c = c then n := n + 1; end;
  end;
  for q: q_t do
    if qs[q].ccount + qs[q].pcount > 0 then
      x := qs[q].head;
      for i: 1..CTNS do
        if i <= qs[q].ccount + qs[q].pcount then
          if x = c then n := n + 1; end;
          if i < qs[q].ccount + qs[q].pcount then x := link[x]; end;
        end;
      end;
    end;
  end;
  if walk_left > 0 then
    x := walk_x;
    for i: 1..CTNS do
      if i <= walk_left then
        if x = c then n := n + 1; end;
        if i < walk_left then x := link[x]; end;
      end;
    end;
  end;
  if rd = R_BEATS & eng != E_DEQ2 then
    if rd_addr = c then n := n + 1; end;
  end;
  return n;
end;

invariant "every container has exactly one owner"
  forall c: ctn_t do owners(c) = 1 end;

invariant "pool is the sum of the queues"
  pool_used = used[0] + used[1] & pool_used <= POOL;

invariant "queue limit holds"
  forall q: q_t do used[q] <= LIMIT end;

invariant "reserved entries are free"
  pool_used + free_count >= CTNS;

liveness "everything drains"
  free_count = CTNS & pool_used = 0 & eng = E_IDLE & rd = R_IDLE & !rd_active;
