-- rumur: --deadlock-detection stuck
const
  FINSEQ: 19;
  ENDSEQ: 20;
  NSEG: 10;
  ISL_MAX: 2;
  NSLOT: 2;
  PARK_MAX: 6;
  DEFER_DEPTH: 2;
  AW_DEPTH: 4;
  NPAY: 7;

type
  pos_t: 0..ENDSEQ;
  fpdu_t: 0..3;
  seg_t: 1..NSEG;
  isl_t: 0..ISL_MAX-1;
  icnt_t: 0..ISL_MAX;
  slot_t: 0..NSLOT-1;
  store_t: 0..DEFER_DEPTH-1;
  aw_idx_t: 0..AW_DEPTH-1;
  awn_t: 0..AW_DEPTH;
  tag_t: 0..NPAY;
  ent_t: 1..4;
  budget_t: 0..DEFER_DEPTH;
  cell_t: enum { C_MKL, C_MKI, C_HD, C_PL, C_CR, C_FIN };
  kind_t: enum { K_FRAMED, K_LOCATE, K_FRAGMENT, K_PARK, K_REPLAY, K_COMBINE };
  tstate_t: enum { T_IDLE, T_PIECE, T_WAIT, T_ADVANCE, T_FIN };

  ctx_t: record
    at: pos_t;
    k: fpdu_t;          -- 0 at a boundary
    hc: 0..2;           -- header cells held
    part: boolean;      -- CRC folded from zero (fragment)
    cfrom: pos_t;       -- the CRC register covers [cfrom, at)
    cbad: boolean;      -- a combine went wrong
    plen: pos_t;        -- cells folded into the part
  end;

  island_t: record
    left: pos_t;
    right: pos_t;
    lpark: boolean;
    rknown: boolean;
    part: boolean;
    ctx: ctx_t;         -- record context at right
    vok: boolean;       -- final part of the edge FPDU held
    vfrom: pos_t;
    vlen: pos_t;
    vbad: boolean;
  end;

  slotrec_t: record
    valid: boolean;
    seq: pos_t;
    len: pos_t;
  end;

  defer_t: record
    valid: boolean;
    k: ent_t;
    pend: boolean;
    ok: boolean;
    endp: pos_t;
  end;

  aw_t: record
    k: ent_t;
    ok: boolean;
    w: tag_t;
  end;

  order_t: record
    valid: boolean;
    kind: kind_t;
    a: pos_t;
    b: pos_t;
    ctx: ctx_t;
    slot: slot_t;
    beyond: boolean;
    budget: budget_t;
    pfrom: pos_t;
    pend: pos_t;
    plen: pos_t;
    pbad: boolean;
    pfinal: boolean;
  end;

  done_t: record
    valid: boolean;
    found: boolean;
    h: pos_t;
    endp: pos_t;
    ctx: ctx_t;
    vok: boolean;
    vfrom: pos_t;
    vlen: pos_t;
    vbad: boolean;
    cfrom: pos_t;
    cbad: boolean;
    verdict: boolean;
  end;

var
  bad: fpdu_t;                          -- FPDU sent with a bad CRC, 0 none

  -- STATE ENTRY
  rcv: pos_t;
  ectx: ctx_t;
  destroyed: boolean;                   -- valid is 0 after a host destroy
  fin_isl: boolean;
  icnt: icnt_t;
  isl: array[isl_t] of island_t;

  -- LANE RESOURCES
  slot: array[slot_t] of slotrec_t;
  store: array[store_t] of defer_t;
  aw: array[aw_idx_t] of aw_t;
  awn: awn_t;

  -- PLACEMENT AND SDRAM
  placed: array[pos_t] of boolean;
  wtag: array[pos_t] of tag_t;
  wcb_full: boolean;
  wcb: pos_t;
  issued: tag_t;
  acked: tag_t;
  nposted: 0..4;

  -- MESSAGES
  order: order_t;
  done: done_t;

  -- TRACKER SEQUENCING
  ts: tstate_t;
  cur: seg_t;
  cursor: pos_t;
  p_kind: kind_t;
  p_a: pos_t;
  p_b: pos_t;
  p_ledge: boolean;
  p_lisl: isl_t;
  p_risl: isl_t;
  p_pool: boolean;                      -- the pool was empty at the classification
  p_slot: slot_t;
  p_h: pos_t;
  p_found: boolean;
  p_endp: pos_t;
  p_ctx: ctx_t;
  p_jx: isl_t;
  p_jy: isl_t;

-- STREAM

-- The stream is scaled to cells (one 4-byte group each), markers every 8 cells:
--
--   FPDU 1  0 M  1 H  2 H  3 P  4 P  5 P  6 P  7 CRC
--   FPDU 2  8 M  9 H 10 H 11 P 12 CRC
--   FPDU 3 13 H 14 H 15 P 16 M 17 P 18 CRC
--   cell 19      FIN
--
-- FPDUs 1 and 2 begin at a marker position, so each begins with a leading marker
-- (FPDUPTR 0) that its CRC covers. The marker at 16 holds FPDUPTR 3 cells. Every FPDU
-- is a Send, so each one posts a completion, and the FIN posts the last.

function cell(p: pos_t): cell_t;
begin
  switch p
  case 0, 8: return C_MKL;
  case 16: return C_MKI;
  case 1, 2, 9, 10, 13, 14: return C_HD;
  case 3, 4, 5, 6, 11, 15, 17: return C_PL;
  case 7, 12, 18: return C_CR;
  else return C_FIN;
  endswitch;
end;

function fpdu_of(p: pos_t): fpdu_t;
begin
  if p <= 7 then return 1; endif;
  if p >= 8 & p <= 12 then return 2; endif;
  if p >= 13 & p <= 18 then return 3; endif;
  return 0;
end;

function fstart(k: fpdu_t): pos_t;
begin
  switch k
  case 1: return 0;
  case 2: return 8;
  else return 13;
  endswitch;
end;

function crpos(k: fpdu_t): pos_t;
begin
  switch k
  case 1: return 7;
  case 2: return 12;
  else return 18;
  endswitch;
end;

function hdr_before(k: fpdu_t; p: pos_t): pos_t;
var n: pos_t;
begin
  n := 0;
  for q: pos_t do
    if q >= fstart(k) & q < p & cell(q) = C_HD & fpdu_of(q) = k then n := n + 1; endif;
  endfor;
  return n;
end;

-- first cell of the FPDU that holds the marker at m
function mk_fpdu(m: pos_t): pos_t;
begin
  return fstart(fpdu_of(m));
end;

function is_bnd(p: pos_t): boolean;
begin
  return p = 0 | p = 8 | p = 13 | p = FINSEQ;
end;

function seg_a(s: seg_t): pos_t;
begin
  switch s
  case 1: return 0;
  case 2: return 3;
  case 3: return 9;
  case 4: return 15;
  case 5: return 4;
  case 6: return 6;
  case 7: return 5;
  case 8: return 2;
  case 9: return 16;
  else return 12;
  endswitch;
end;

function seg_b(s: seg_t): pos_t;
begin
  switch s
  case 1: return 3;
  case 2: return 9;
  case 3: return 15;
  case 4: return 19;
  case 5: return 5;
  case 6: return 12;
  case 7: return 6;
  case 8: return 6;
  case 9: return 19;
  else return 17;
  endswitch;
end;

function seg_fin(s: seg_t): boolean;
begin
  return s = 4 | s = 9;
end;

-- HELPERS

function framing_ok(c: ctx_t; p: pos_t): boolean;
begin
  if c.at != p then return false; endif;
  if c.k = 0 then return is_bnd(p); endif;
  if !(p > fstart(c.k) & p <= crpos(c.k)) then return false; endif;
  return c.hc = hdr_before(c.k, p);
end;

function parked_total(): pos_t;
var n: pos_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].valid then n := n + slot[s].len; endif;
  endfor;
  return n;
end;

function holds_marker(a: pos_t; b: pos_t): boolean;
begin
  for q: pos_t do
    if q >= a & q < b & (cell(q) = C_MKL | cell(q) = C_MKI) then return true; endif;
  endfor;
  return false;
end;

function store_used(): budget_t;
var n: budget_t;
begin
  n := 0;
  for i: store_t do
    if store[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure set_boundary(var c: ctx_t; p: pos_t);
begin
  undefine c;
  c.at := p;
  c.k := 0;
end;

procedure aw_push(k: ent_t; ok: boolean);
begin
  assert awn < AW_DEPTH "acknowledge-wait FIFO overflow";
  aw[awn].k := k;
  aw[awn].ok := ok;
  aw[awn].w := issued;
  awn := awn + 1;
end;

procedure flush();
begin
  if wcb_full then
    issued := issued + 1;
    wtag[wcb] := issued;
    wcb_full := false;
    undefine wcb;
  endif;
end;

-- placement of one payload cell through the write-combining buffer
procedure place(p: pos_t; from_slot: boolean; s: slot_t);
begin
  assert !placed[p] "payload cell placed twice";
  for t: slot_t do
    if slot[t].valid & p >= slot[t].seq & p < slot[t].seq + slot[t].len then
      assert from_slot & t = s "cell placed while it is parked";
    endif;
  endfor;
  placed[p] := true;
  if wcb_full then
    flush();
  endif;
  wcb := p;
  wcb_full := true;
end;

-- FPDU end event into the completion path
procedure fpdu_end(k: fpdu_t; ok: boolean; pend: boolean; beyond: boolean);
var free: boolean;
begin
  flush();
  assert k > nposted "end event of a posted FPDU";
  for i: store_t do
    if store[i].valid then assert store[i].k != k "second end event of an FPDU"; endif;
  endfor;
  for i: aw_idx_t do
    if i < awn then assert aw[i].k != k "second end event of an FPDU"; endif;
  endfor;
  if beyond then
    free := false;
    for i: store_t do
      if !free & !store[i].valid then
        free := true;
        store[i].valid := true;
        store[i].k := k;
        store[i].pend := pend;
        store[i].ok := ok;
        store[i].endp := crpos(k) + 1;
      endif;
    endfor;
    assert free "deferred store overflow";
  else
    assert !pend "pending CRC part at the edge";
    aw_push(k, ok);
  endif;
end;

-- MPA pass over [a, b) with context c at a
procedure run_pass(var c: ctx_t; a: pos_t; b: pos_t; beyond: boolean; budget: budget_t;
                   from_slot: boolean; s: slot_t; var endp: pos_t; var d: done_t);
var p: pos_t; stop: boolean; nends: budget_t; k: fpdu_t;
begin
  assert framing_ok(c, a) "context does not match the stream";
  p := a;
  stop := false;
  nends := 0;
  while p < b & !stop do
    switch cell(p)
    case C_MKL:
      assert c.k = 0 "leading marker framed inside an FPDU";
      c.k := fpdu_of(p);
      c.hc := 0;
      c.part := false;
      c.cfrom := p;
      c.cbad := false;
      undefine c.plen;
    case C_MKI:
      assert c.k = fpdu_of(p) "marker framed in the wrong FPDU";
      if c.part then c.plen := c.plen + 1; endif;
    case C_HD:
      if c.k = 0 then
        assert p = fstart(fpdu_of(p)) "header found off a boundary";
        c.k := fpdu_of(p);
        c.hc := 0;
        c.part := false;
        c.cfrom := p;
        c.cbad := false;
        undefine c.plen;
      endif;
      assert c.k = fpdu_of(p) "header framed in the wrong FPDU";
      assert !c.part "header cell inside a CRC part";
      c.hc := c.hc + 1;
    case C_PL:
      assert c.k = fpdu_of(p) & c.hc = 2 "payload framed without its header";
      place(p, from_slot, s);
      if c.part then c.plen := c.plen + 1; endif;
    case C_CR:
      k := c.k;
      assert k = fpdu_of(p) "CRC framed in the wrong FPDU";
      if beyond & nends = budget then
        cover "budget stops a pass" true;
        stop := true;
      else
        if c.part then
          d.vok := true;
          d.vfrom := c.cfrom;
          d.vlen := c.plen;
          d.vbad := c.cbad;
          fpdu_end(k, false, true, beyond);
        else
          fpdu_end(k, !c.cbad & c.cfrom = fstart(k) & bad != k, false, beyond);
        endif;
        nends := nends + 1;
        set_boundary(c, p);
      endif;
    case C_FIN:
      error "pass runs past the stream";
    endswitch;
    if !stop then
      p := p + 1;
      c.at := p;
    endif;
  endwhile;
  endp := p;
  flush();
end;

procedure clear_plan();
begin
  undefine p_kind;
  undefine p_a;
  undefine p_b;
  undefine p_ledge;
  undefine p_lisl;
  undefine p_risl;
  undefine p_pool;
  undefine p_slot;
  undefine p_h;
  undefine p_found;
  undefine p_endp;
  undefine p_ctx;
  undefine p_jx;
  undefine p_jy;
end;

-- after a done message, unless a join sent a combine order
procedure next_step();
begin
  if isundefined(p_jx) then
    clear_plan();
    ts := T_ADVANCE;
  endif;
end;

procedure send_order(kind: kind_t; a: pos_t; b: pos_t; beyond: boolean);
begin
  assert !order.valid & !done.valid "order sent while one is outstanding";
  order.valid := true;
  order.kind := kind;
  order.a := a;
  order.b := b;
  order.beyond := beyond;
  if beyond then
    order.budget := DEFER_DEPTH - store_used();
  endif;
  p_kind := kind;
  ts := T_WAIT;
end;

-- ISLANDS

procedure isl_remove(i: isl_t);
begin
  for j: isl_t do
    if j >= i & j + 1 < icnt then
      isl[j] := isl[j + 1];
    endif;
  endfor;
  icnt := icnt - 1;
  undefine isl[icnt];
end;

-- insert a new island sorted by left; returns its index
procedure isl_insert(left: pos_t; var at: isl_t);
var pos: isl_t; i: isl_t;
begin
  assert icnt < ISL_MAX "island limit passed";
  pos := icnt;
  for j: isl_t do
    if j < icnt & isl[j].left > left & j < pos then pos := j; endif;
  endfor;
  for j: isl_t do
    i := ISL_MAX - 1 - j;
    if i > pos & i <= icnt then
      isl[i] := isl[i - 1];
    endif;
  endfor;
  undefine isl[pos];
  isl[pos].left := left;
  icnt := icnt + 1;
  at := pos;
end;

function isl_at_right(a: pos_t): icnt_t;
begin
  for j: isl_t do
    if j < icnt & isl[j].right = a then return j; endif;
  endfor;
  return ISL_MAX;
end;

function isl_at_left(b: pos_t): icnt_t;
begin
  for j: isl_t do
    if j < icnt & isl[j].left = b then return j; endif;
  endfor;
  return ISL_MAX;
end;

-- island x reaches island y: join them unless y begins with parked cells
procedure join(x: isl_t; y: isl_t);
begin
  assert isl[x].right = isl[y].left "join of islands that do not touch";
  if isl[y].lpark then
    cover "islands touch" true;
    return;
  endif;
  if isl[y].part then
    assert isl[x].part & isl[x].rknown & !isl[x].vok "fragment island met by a plain island";
    assert isl[x].ctx.part "fragment island reached outside its part";
    cover "two CRC parts combined" true;
    p_jx := x;
    p_jy := y;
    order.ctx := isl[x].ctx;
    if isl[y].vok then
      order.pfrom := isl[y].vfrom;
      order.pend := crpos(isl[x].ctx.k);
      order.plen := isl[y].vlen;
      order.pbad := isl[y].vbad;
    else
      order.pfrom := isl[y].ctx.cfrom;
      order.pend := isl[y].right;
      order.plen := isl[y].ctx.plen;
      order.pbad := isl[y].ctx.cbad;
    endif;
    order.pfinal := false;
    send_order(K_COMBINE, isl[y].left, isl[y].left, false);
    return;
  endif;
  if isl[x].rknown then
    assert isl[x].ctx.k = 0 "framing error at an island joint";
  else
    assert isl[x].lpark "island with neither parked cells nor a context";
    cover "parked cells join an island's left" true;
  endif;
  isl[x].right := isl[y].right;
  isl[x].rknown := isl[y].rknown;
  if isl[y].rknown then
    isl[x].ctx := isl[y].ctx;
  else
    undefine isl[x].ctx;
  endif;
  isl_remove(y);
end;

-- deferred entries that the edge passed go to the acknowledge wait in order
procedure release();
var best: store_t; any: boolean;
begin
  any := true;
  while any do
    any := false;
    for i: store_t do
      if store[i].valid & store[i].endp <= rcv then
        if !any then
          best := i;
          any := true;
        elsif store[i].endp < store[best].endp then
          best := i;
        endif;
      endif;
    endfor;
    if any then
      assert !store[best].pend "edge passed an unresolved CRC part";
      aw_push(store[best].k, store[best].ok);
      undefine store[best];
      store[best].valid := false;
    endif;
  endwhile;
  if rcv = ENDSEQ then
    undefine ectx;                       -- closed
  endif;
end;

-- after the located pass and any park: record what the piece took
procedure finish_locate();
var lx: icnt_t; at: isl_t; start: pos_t; took_park: boolean;
begin
  took_park := !isundefined(p_slot);
  if took_park then start := p_a; else start := p_h; endif;
  if p_endp = start then
    return;                              -- nothing taken
  endif;
  lx := isl_at_right(p_a);
  if lx < ISL_MAX & start = p_a then
    at := lx;
  else
    assert icnt < ISL_MAX & !p_pool "piece needs an island after its order";
    isl_insert(start, at);
    isl[at].lpark := took_park;
    isl[at].part := false;
    isl[at].vok := false;
  endif;
  isl[at].right := p_endp;
  if p_found then
    isl[at].rknown := true;
    isl[at].ctx := p_ctx;
  else
    isl[at].rknown := false;
    undefine isl[at].ctx;
  endif;
  if took_park then isl[at].lpark := true; endif;
  if p_endp = p_b then
    lx := isl_at_left(p_b);
    if lx < ISL_MAX then join(at, lx); endif;
  endif;
end;

-- STARTSTATE

ruleset b0: fpdu_t do
startstate "start"
begin
  bad := b0;
  rcv := 0;
  set_boundary(ectx, 0);
  destroyed := false;
  fin_isl := false;
  icnt := 0;
  undefine isl;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
  endfor;
  for i: store_t do
    undefine store[i];
    store[i].valid := false;
  endfor;
  undefine aw;
  awn := 0;
  for p: pos_t do
    placed[p] := false;
    wtag[p] := 0;
  endfor;
  wcb_full := false;
  undefine wcb;
  issued := 0;
  acked := 0;
  nposted := 0;
  undefine order;
  order.valid := false;
  undefine done;
  done.valid := false;
  ts := T_IDLE;
  undefine cur;
  undefine cursor;
  clear_plan();
end;
endruleset;

-- NETWORK

-- Any segment, original or resent, may arrive whenever the tracker is idle.
ruleset s: seg_t do
  rule "segment arrives"
    ts = T_IDLE & rcv < ENDSEQ
  ==>
  begin
    if destroyed then return; endif;   -- drop_no_state
    cur := s;
    if seg_a(s) > rcv then cursor := seg_a(s); else cursor := rcv; endif;
    ts := T_PIECE;
  end;
endruleset;

-- HOST

-- Destroy is served between segments, so no order of the connection is outstanding.
rule "host destroy"
  ts = T_IDLE & !destroyed & rcv < ENDSEQ
==>
begin
  icnt := 0;
  undefine isl;
  fin_isl := false;
  for t: slot_t do
    undefine slot[t];
    slot[t].valid := false;
  endfor;
  for i: store_t do
    undefine store[i];
    store[i].valid := false;
  endfor;
  undefine ectx;
  destroyed := true;
end;

-- TRACKER: PIECES

-- pool_busy: the other connections of the lane hold every island record
ruleset pool_busy: boolean do
rule "classify piece"
  ts = T_PIECE
==>
var a: pos_t; b: pos_t; moved: boolean; lx: icnt_t; rx: icnt_t; needs_new: boolean;
    fs: boolean;
begin
  a := cursor;
  if a < rcv then a := rcv; endif;
  moved := true;
  while moved do
    moved := false;
    for j: isl_t do
      if j < icnt & a >= isl[j].left & a < isl[j].right then
        a := isl[j].right;
        moved := true;
      endif;
    endfor;
  endwhile;

  if a >= seg_b(cur) then
    ts := T_FIN;
  else
    b := seg_b(cur);
    for j: isl_t do
      if j < icnt & isl[j].left > a & isl[j].left < b then b := isl[j].left; endif;
    endfor;
    lx := isl_at_right(a);
    rx := isl_at_left(b);
    p_a := a;
    p_b := b;
    cursor := b;
    p_ledge := a = rcv;
    if lx < ISL_MAX then p_lisl := lx; endif;
    if rx < ISL_MAX then p_risl := rx; endif;

    if a = rcv then
      order.ctx := ectx;
      cover "piece at the edge" true;
      send_order(K_FRAMED, a, b, false);
    elsif lx < ISL_MAX & isl[lx].rknown then
      order.ctx := isl[lx].ctx;
      cover "piece extends an island" true;
      send_order(K_FRAMED, a, b, true);
    elsif ectx.k != 0 & ectx.hc = 2 & a < crpos(ectx.k) + 1 then
      if icnt = ISL_MAX | pool_busy then
        cover "fragment dropped, no island" true;
        clear_plan();                    -- drop_isl_full or drop_pool_empty
      else
        order.ctx.at := a;
        order.ctx.k := ectx.k;
        order.ctx.hc := 2;
        order.ctx.part := true;
        order.ctx.cfrom := a;
        order.ctx.cbad := false;
        order.ctx.plen := 0;
        cover "fragment placed at once" true;
        cover "fragment beside a parked island" lx < ISL_MAX;
        send_order(K_FRAGMENT, a, b, true);
      endif;
    else
      -- Parking is allowed on the leading part after the locate. Extending a fully
      -- parked island needs an island when that part may be refused, and the whole
      -- piece stands for it here.
      fs := false;
      for t: slot_t do
        if !slot[t].valid then fs := true; endif;
      endfor;
      needs_new := lx = ISL_MAX |
                   (holds_marker(a, b) & (!fs | parked_total() + (b - a) > PARK_MAX));
      if needs_new & (icnt = ISL_MAX | pool_busy) then
        cover "piece dropped, fifth island" icnt = ISL_MAX;
        cover "piece dropped, pool empty" pool_busy & icnt < ISL_MAX;
        cover "extend of a parked island dropped" lx < ISL_MAX;
        clear_plan();
      else
        p_pool := pool_busy;
        send_order(K_LOCATE, a, b, true);
      endif;
    endif;
  endif;
end;
endruleset;

-- MPA UNIT

rule "MPA order"
  order.valid & !done.valid
==>
var c: ctx_t; endp: pos_t; d: done_t; h: pos_t; found: boolean; m: pos_t;
    valid: boolean; dummy: slot_t; bud: budget_t;
begin
  undefine d;
  d.vok := false;
  d.found := true;
  dummy := 0;
  switch order.kind
  case K_FRAMED, K_FRAGMENT:
    c := order.ctx;
    if order.beyond then bud := order.budget; else bud := 0; endif;
    run_pass(c, order.a, order.b, order.beyond, bud, false, dummy, endp, d);
    d.h := order.a;
    d.endp := endp;
    d.ctx := c;
  case K_LOCATE:
    found := false;
    for q: pos_t do
      if !found & q >= order.a & q < order.b & (cell(q) = C_MKL | cell(q) = C_MKI) then
        m := mk_fpdu(q);
        if m >= order.a then
          found := true;
          h := m;
          cover "FPDU located at its leading marker" m = q;
          cover "FPDU located by a marker inside it" m < q;
        endif;
      endif;
    endfor;
    d.found := found;
    if found then
      set_boundary(c, h);
      run_pass(c, h, order.b, true, order.budget, false, dummy, endp, d);
      d.h := h;
      d.endp := endp;
      d.ctx := c;
    else
      d.h := order.b;
      d.endp := order.b;
    endif;
  case K_PARK:
    assert !slot[order.slot].valid "park into a busy slot";
    for q: pos_t do
      if q >= order.a & q < order.b then assert !placed[q] "parked cell already placed"; endif;
    endfor;
    for t: slot_t do
      if slot[t].valid then
        assert order.b <= slot[t].seq | order.a >= slot[t].seq + slot[t].len "parked cell parked twice";
      endif;
    endfor;
    slot[order.slot].valid := true;
    slot[order.slot].seq := order.a;
    slot[order.slot].len := order.b - order.a;
    d.h := order.a;
    d.endp := order.b;
  case K_REPLAY:
    assert slot[order.slot].valid & slot[order.slot].seq = order.a
           & slot[order.slot].seq + slot[order.slot].len = order.b "replay of a slot it does not hold";
    c := order.ctx;
    run_pass(c, order.a, order.b, false, 0, true, order.slot, endp, d);
    undefine slot[order.slot];
    slot[order.slot].valid := false;
    d.h := order.a;
    d.endp := endp;
    d.ctx := c;
  case K_COMBINE:
    valid := order.ctx.at = order.pfrom & order.plen + order.pfrom = order.pend;
    d.cfrom := order.ctx.cfrom;
    d.cbad := order.ctx.cbad | order.pbad | !valid;
    if order.pfinal then
      d.verdict := !d.cbad & d.cfrom = fstart(order.ctx.k) & bad != order.ctx.k;
      cover "combined CRC fails" !d.verdict;
    endif;
  endswitch;
  undefine order;
  order.valid := false;
  d.valid := true;
  done := d;
end;

-- TRACKER: DONE MESSAGES

rule "done"
  done.valid
==>
var lx: icnt_t; at: isl_t; e: fpdu_t; hit: boolean; d: done_t; x: isl_t; y: isl_t;
    plen: pos_t; fs: boolean; s0: slot_t;
begin
  assert ts = T_WAIT "done message while no order is outstanding";
  d := done;
  undefine done;
  done.valid := false;
  switch p_kind
  case K_FRAMED:
    if p_ledge then
      rcv := d.endp;
      ectx := d.ctx;
      release();
    else
      isl[p_lisl].right := d.endp;
      isl[p_lisl].ctx := d.ctx;
      if d.vok then
        assert isl[p_lisl].part & !isl[p_lisl].vok "part closed on a plain island";
        isl[p_lisl].vok := true;
        isl[p_lisl].vfrom := d.vfrom;
        isl[p_lisl].vlen := d.vlen;
        isl[p_lisl].vbad := d.vbad;
      endif;
      if d.endp = p_b & !isundefined(p_risl) then join(p_lisl, p_risl); endif;
    endif;
    next_step();
  case K_FRAGMENT:
    if d.endp > p_a then
      isl_insert(p_a, at);
      isl[at].lpark := false;
      isl[at].rknown := true;
      isl[at].part := true;
      isl[at].right := d.endp;
      isl[at].ctx := d.ctx;
      isl[at].vok := d.vok;
      if d.vok then
        isl[at].vfrom := d.vfrom;
        isl[at].vlen := d.vlen;
        isl[at].vbad := d.vbad;
      endif;
      if d.endp = p_b then
        lx := isl_at_left(p_b);
        if lx < ISL_MAX then join(at, lx); endif;
      endif;
    endif;
    next_step();
  case K_LOCATE:
    p_found := d.found;
    p_h := d.h;
    p_endp := d.endp;
    if d.found then p_ctx := d.ctx; endif;
    if !d.found then p_endp := p_b; endif;
    fs := false;
    for t: slot_t do
      if !fs & !slot[t].valid then
        fs := true;
        s0 := t;
      endif;
    endfor;
    if p_h > p_a & fs & parked_total() + (p_h - p_a) <= PARK_MAX then
      p_slot := s0;
      order.slot := p_slot;
      cover "leading cells parked" d.found;
      cover "whole piece parked" !d.found;
      send_order(K_PARK, p_a, p_h, true);
    else
      cover "leading cells dropped" p_h > p_a;
      undefine p_slot;                  -- leading cells dropped (drop_park_slot or drop_park_limit)
      if !d.found then p_endp := p_h; endif;
      finish_locate();
      next_step();
    endif;
  case K_PARK:
    finish_locate();
    next_step();
  case K_REPLAY:
    rcv := d.endp;
    ectx := d.ctx;
    isl[0].left := rcv;
    release();
    clear_plan();
    ts := T_ADVANCE;
  case K_COMBINE:
    if !isundefined(p_jx) then
      x := p_jx;
      y := p_jy;
      plen := isl[x].ctx.plen;
      if isl[y].vok then
        isl[x].vok := true;
        isl[x].vfrom := d.cfrom;
        isl[x].vlen := plen + isl[y].vlen;
        isl[x].vbad := d.cbad;
        isl[x].ctx := isl[y].ctx;
      else
        isl[x].ctx := isl[y].ctx;
        isl[x].ctx.cfrom := d.cfrom;
        isl[x].ctx.plen := plen + isl[y].ctx.plen;
        isl[x].ctx.cbad := d.cbad;
      endif;
      isl[x].right := isl[y].right;
      isl_remove(y);
      clear_plan();
      ts := T_ADVANCE;
      return;
    endif;
    e := ectx.k;
    if isl[0].vok then
      hit := false;
      for i: store_t do
        if store[i].valid & store[i].k = e & store[i].pend then
          store[i].pend := false;
          store[i].ok := d.verdict;
          hit := true;
        endif;
      endfor;
      assert hit "combine verdict with no pending end event";
      ectx := isl[0].ctx;
    else
      ectx := isl[0].ctx;
      ectx.part := false;
      ectx.cfrom := d.cfrom;
      ectx.cbad := d.cbad;
      undefine ectx.plen;
    endif;
    rcv := isl[0].right;
    isl_remove(0);
    release();
    clear_plan();
    ts := T_ADVANCE;
  endswitch;
end;

-- TRACKER: EDGE ADVANCE

rule "edge advance"
  ts = T_ADVANCE
==>
var hit: boolean; s0: slot_t;
begin
  if icnt > 0 & isl[0].left = rcv then
    if isl[0].lpark then
      hit := false;
      for s: slot_t do
        if !hit & slot[s].valid & slot[s].seq = rcv & slot[s].seq < isl[0].right then
          hit := true;
          s0 := s;
        endif;
      endfor;
      if hit then
        order.ctx := ectx;
        order.slot := s0;
        cover "replay" true;
        send_order(K_REPLAY, rcv, rcv + slot[s0].len, false);
      else
        isl[0].lpark := false;
        if !isl[0].rknown then
          assert rcv = isl[0].right | (fin_isl & rcv = FINSEQ & isl[0].right = ENDSEQ)
                 "parked island with a gap";
          rcv := isl[0].right;
          isl_remove(0);
          release();
        endif;
      endif;
    elsif isl[0].part then
      order.ctx := ectx;
      if isl[0].vok then
        order.pfrom := isl[0].vfrom;
        order.pend := crpos(ectx.k);
        order.plen := isl[0].vlen;
        order.pbad := isl[0].vbad;
        order.pfinal := true;
      else
        order.pfrom := isl[0].ctx.cfrom;
        order.pend := isl[0].right;
        order.plen := isl[0].ctx.plen;
        order.pbad := isl[0].ctx.cbad;
        order.pfinal := false;
      endif;
      cover "combine with the final part" isl[0].vok;
      cover "combine with an open part" !isl[0].vok;
      send_order(K_COMBINE, rcv, rcv, false);
    else
      assert ectx.k = 0 "framing error where the edge meets an island";
      rcv := isl[0].right;
      if isl[0].rknown then ectx := isl[0].ctx; else undefine ectx; endif;
      isl_remove(0);
      release();
    endif;
  else
    ts := T_PIECE;
  endif;
end;

-- TRACKER: FIN

rule "FIN"
  ts = T_FIN
==>
var fs: boolean;
begin
  if seg_fin(cur) then
    if rcv = FINSEQ then
      rcv := ENDSEQ;
      cover "FIN at the edge" true;
      aw_push(4, true);
      release();
    elsif icnt > 0 & !fin_isl & isl[icnt - 1].right = FINSEQ & store_used() < DEFER_DEPTH then
      isl[icnt - 1].right := ENDSEQ;
      cover "FIN held in an island" true;
      fin_isl := true;
      fs := false;
      for i: store_t do
        if !fs & !store[i].valid then
          fs := true;
          store[i].valid := true;
          store[i].k := 4;
          store[i].pend := false;
          store[i].ok := true;
          store[i].endp := ENDSEQ;
        endif;
      endfor;
    endif;
  endif;
  undefine cur;
  undefine cursor;
  clear_plan();
  ts := T_IDLE;
end;

-- SDRAM AND COMPLETIONS

rule "write acknowledge"
  acked < issued
==>
begin
  acked := acked + 1;
end;

rule "post completion"
  awn > 0 & acked >= aw[0].w
==>
var k: ent_t;
begin
  k := aw[0].k;
  assert k = nposted + 1 "completion out of sequence order";
  if k <= 3 then
    assert aw[0].ok = (bad != k) "CRC verdict differs from the stream";
  endif;
  for p: pos_t do
    if cell(p) = C_PL & (fpdu_of(p) <= k | k = 4) then
      assert placed[p] & wtag[p] != 0 & wtag[p] <= acked "completion before its data is in memory";
    endif;
  endfor;
  cover "completion posted after a destroy" destroyed;
  nposted := nposted + 1;
  for i: aw_idx_t do
    if i + 1 < awn then aw[i] := aw[i + 1]; endif;
  endfor;
  awn := awn - 1;
  undefine aw[awn];
end;

function finished(): boolean;
begin
  return ts = T_IDLE & awn = 0 & acked = issued & (destroyed | rcv = ENDSEQ & nposted = 4);
end;

rule "finished"
  finished()
==>
begin
end;

cover "two islands" icnt = ISL_MAX;
cover "completion waits for its write acknowledge" awn > 0 & acked < aw[0].w;
cover "deferred entry waits in the store" store[0].valid & store[1].valid;

invariant "destroy released everything"
  destroyed -> (icnt = 0 & forall t: slot_t do !slot[t].valid endforall
                & forall i: store_t do !store[i].valid endforall);

invariant "finished stream is complete"
  finished() & !destroyed -> (icnt = 0 & !wcb_full & forall p: pos_t do cell(p) = C_PL -> placed[p] endforall);

liveness "every run can complete" finished();
