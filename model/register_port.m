-- Addresses and data are reduced to the kind of access and a few flags.
-- current marks what belongs to the master's current request, and starting
-- a request clears it everywhere, so stale data that reaches reg_ack is
-- caught. latest marks the request held by the register side, and performs
-- counts the accesses made for it, including those made from a copy that the
-- core captured again.

const
  -- design choices, the defaults pass
  SETTLE_EDGES: 3;
  USE_BUSY: true;
  BUSY_FROM_SYNC: false;
  KEEP_REQUEST_DATA: true;
  KEEP_ACK: true;
  KEEP_ANSWER_PATH: true;
  DROP_LATE_ANSWER: true;

  -- clocks and resets
  -- CORE_EDGES_PER_REG_EDGE is the fewest clk edges between two reg_clk
  -- edges, and 0 allows any ratio. CORE_RESET_MIN_EDGES counts the clk edges
  -- at which the synchronized core reset is asserted. rst_n held for 12 clk
  -- cycles gives 10 of them, as an edge at either transition resolves either
  -- way.
  CORE_EDGES_PER_REG_EDGE: 2;
  REG_RESET_MIN_EDGES: 1;
  CORE_RESET_MIN_EDGES: 10;
  CORE_RESET_MIN_REG_EDGES: 2;

  -- the master drops reg_req by the time reg_rst_n rises
  DROP_REQUEST_AT_REG_RESET: true;

  -- clk registers on the longest answer path, from the target's first one,
  -- loaded at the edge that performs the access, to the master's ack
  ANSWER_STAGES: 4;

type
  master_phase_t: enum { MASTER_IDLE, MASTER_REQUEST, MASTER_RELEASE };
  sync_t: array [1..2] of boolean;
  settle_t: 0..SETTLE_EDGES;
  reg_count_t: 0..REG_RESET_MIN_EDGES;
  core_count_t: 0..CORE_RESET_MIN_EDGES;
  core_reg_count_t: 0..CORE_RESET_MIN_REG_EDGES;
  gap_t: 0..CORE_EDGES_PER_REG_EDGE;
  answer_count_t: 0..ANSWER_STAGES-1;
  perform_count_t: 0..2;

  request_t: record
    valid: boolean;
    write: boolean;
    current: boolean;
    latest: boolean;
    performs: perform_count_t;
  end;

var
  -- master
  master_phase: master_phase_t;
  master_write: boolean;

  -- register side
  reg_reset: boolean;
  reg_reset_edges: reg_count_t;
  settle: settle_t;
  req: boolean;
  reg_ack: boolean;
  request: request_t;
  busy_sync: sync_t;
  ack_sync: sync_t;

  -- core side
  core_reset: boolean;
  core_reset_edges: core_count_t;
  core_reset_reg_edges: core_reg_count_t;
  req_sync: sync_t;
  busy: boolean;
  ack: boolean;
  pending: boolean;
  captured: request_t;
  answer_edges: answer_count_t;
  answer_current: boolean;
  result_current: boolean;
  late_answer: boolean;

  -- checker state
  written: boolean;
  accessed: boolean;
  cleared: boolean;
  request_stable: boolean;
  result_stable: boolean;
  core_edges_since_reg: gap_t;
  calm: boolean;
  disturbed: boolean;

function reg_ack_out(): boolean;
begin
  return reg_ack & !reg_reset;
end;

-- busy from the synchronizer also covers a request that the core has sampled
-- but not yet taken
function busy_out(): boolean;
begin
  return busy | (BUSY_FROM_SYNC & (req_sync[1] | req_sync[2]));
end;

-- After a register side reset, a stale acknowledge and a withdrawn request are
-- allowed until both sides, every synchronizer and the answer path are idle.
procedure update_disturbed();
begin
  if !reg_reset & settle = 0 & !core_reset & !req & !reg_ack
     & !busy & !ack & !pending & answer_edges = 0
     & !busy_sync[1] & !busy_sync[2] & !ack_sync[1] & !ack_sync[2]
     & !req_sync[1] & !req_sync[2] then
    disturbed := false;
  endif;
end;

procedure mark_stale(var item: request_t);
begin
  if !isundefined(item.valid) & item.valid then
    item.current := false;
  endif;
end;

procedure perform();
begin
  assert answer_edges = 0 "access performed with another answer on its way";
  captured.performs := captured.performs + 1;
  assert captured.performs = 1 "access performed twice";
  if captured.latest then
    request.performs := captured.performs;
  endif;

  if captured.current then
    assert !accessed "a request of the master performed twice";
    accessed := true;
  else
    assert !accessed "an older request performed after the current one";
  endif;

  if captured.write then
    if captured.current then
      written := true;
    endif;
    answer_current := false;
  else
    answer_current := captured.current;
  endif;
  answer_edges := 1;
end;

startstate "both sides idle"
begin
  master_phase := MASTER_IDLE;
  undefine master_write;

  reg_reset := false;
  reg_reset_edges := 0;
  settle := 0;
  req := false;
  reg_ack := false;
  request.valid := false;
  undefine request.write;
  undefine request.current;
  undefine request.latest;
  undefine request.performs;
  for stage: 1..2 do
    busy_sync[stage] := false;
    ack_sync[stage] := false;
    req_sync[stage] := false;
  endfor;

  core_reset := false;
  core_reset_edges := 0;
  core_reset_reg_edges := 0;
  busy := false;
  ack := false;
  pending := false;
  undefine captured;
  answer_edges := 0;
  undefine answer_current;
  result_current := false;
  late_answer := false;

  written := false;
  accessed := false;
  cleared := false;
  request_stable := true;
  result_stable := true;
  core_edges_since_reg := CORE_EDGES_PER_REG_EDGE;
  calm := false;
  disturbed := false;
end;

-- reg_clk edge, register side and master
ruleset start: boolean; write: boolean do
  rule "reg_clk edge"
    core_edges_since_reg = CORE_EDGES_PER_REG_EDGE
    & (master_phase = MASTER_IDLE | (!start & !write))
    & (start | !write)
    & (!start | !reg_reset | !DROP_REQUEST_AT_REG_RESET)
  ==>
  var
    reg_req: boolean;
    ack_out: boolean;
    ack_seen: boolean;
    busy_seen: boolean;
    ack_rising: boolean;
  begin
    reg_req := master_phase = MASTER_REQUEST;
    ack_out := reg_ack_out();
    ack_seen := ack_sync[2];
    busy_seen := busy_sync[2];
    ack_rising := ack_sync[1] & !ack_sync[2];

    -- synchronizers have no reset
    busy_sync[2] := busy_sync[1];
    busy_sync[1] := busy_out();
    ack_sync[2] := ack_sync[1];
    ack_sync[1] := ack;

    if reg_reset then
      if reg_reset_edges < REG_RESET_MIN_EDGES then
        reg_reset_edges := reg_reset_edges + 1;
      endif;
    elsif settle > 0 then
      settle := settle - 1;

    -- idle, start once the core side is seen idle
    elsif !req & !reg_ack then
      assert disturbed | !ack_rising "acknowledge with no request outstanding";
      if reg_req & !ack_seen & (!USE_BUSY | !busy_seen) then
        if !request.valid | !request.current then
          request_stable := false;
        endif;
        if !isundefined(captured.valid) then
          captured.latest := false;
        endif;
        request.valid := true;
        request.write := master_write;
        request.current := true;
        request.latest := true;
        request.performs := 0;
        cleared := false;
        req := true;
      endif;

    -- waiting, take rdata with the acknowledge
    elsif req & !reg_ack then
      if ack_seen then
        assert reg_req "acknowledge for a request the master no longer makes";
        assert request.current "acknowledge for a request of its own that is stale";
        assert request.performs = 1 "acknowledge for an access not yet performed";
        if master_write then
          assert written "write acknowledged before it was performed";
        else
          assert result_stable "rdata taken while the core changes it";
          assert result_current "rdata from another access";
        endif;
        reg_ack := true;
      endif;

    -- acknowledged, wait for the master to drop reg_req
    -- A master whose core reset clears ack can withdraw it here. The register
    -- side keeps reg_ack then.
    else
      assert ack_seen | !KEEP_ACK "acknowledge withdrawn before the request dropped";
      if !reg_req then
        req := false;
        reg_ack := false;
      endif;
    endif;

    -- master samples reg_ack as it was before the edge
    switch master_phase
    case MASTER_IDLE:
      if start then
        master_phase := MASTER_REQUEST;
        master_write := write;
        mark_stale(request);
        mark_stale(captured);
        if !isundefined(answer_current) then
          answer_current := false;
        endif;
        result_current := false;
        written := false;
        accessed := false;
      endif;
    case MASTER_REQUEST:
      if ack_out then
        master_phase := MASTER_RELEASE;
      endif;
    case MASTER_RELEASE:
      if !ack_out then
        master_phase := MASTER_IDLE;
        undefine master_write;
      endif;
    endswitch;

    result_stable := true;
    core_edges_since_reg := 0;
    if core_reset & core_reset_reg_edges < CORE_RESET_MIN_REG_EDGES then
      core_reset_reg_edges := core_reset_reg_edges + 1;
    endif;
    update_disturbed();
  end;
endruleset;

-- clk edge, core side and targets
-- The target performs a command after any number of edges, and its answer
-- raises the master's ack 1 to ANSWER_STAGES - 1 edges later. An access may be
-- performed at the first edge of a core reset, which clears the command only
-- from then on.
ruleset complete: boolean; arrive: boolean do
  rule "clk edge"
    (!complete | (pending & (!core_reset | core_reset_edges = 0)))
    & (!arrive | (answer_edges > 0 & answer_edges < ANSWER_STAGES - 1))
  ==>
  var
    req_seen: boolean;
    answered: boolean;
    accept: boolean;
    done: boolean;
  begin
    req_seen := req_sync[2];
    req_sync[2] := req_sync[1];
    req_sync[1] := req;

    -- answer path
    answered := false;
    late_answer := false;
    if answer_edges > 0 then
      if arrive | answer_edges = ANSWER_STAGES - 1 then
        assert !ack & (busy | core_reset) "answer for no access at the master";
        answered := true;
        answer_edges := 0;
        result_current := answer_current;
        undefine answer_current;
        result_stable := false;
      else
        answer_edges := answer_edges + 1;
      endif;
    endif;

    -- target
    if complete then
      perform();
      pending := false;
      undefine captured;
    endif;

    if core_reset then
      if core_reset_edges < CORE_RESET_MIN_EDGES then
        core_reset_edges := core_reset_edges + 1;
      endif;

      -- command path
      if pending then
        if captured.latest & captured.current then
          cleared := true;
        endif;
        pending := false;
        undefine captured;
      endif;

      if !KEEP_ANSWER_PATH & answer_edges > 0 then
        answer_edges := 0;
        undefine answer_current;
      endif;

      -- An answer that arrives after its request fell is dropped, because
      -- busy is already low and the register side may start its next request.
      late_answer := answered & !req_seen;
      if KEEP_ACK then
        busy := ack & req_seen;
        if DROP_LATE_ANSWER then
          ack := (answered | ack) & req_seen;
        else
          ack := answered | (ack & req_seen);
        endif;
      else
        busy := false;
        ack := false;
      endif;
    else
      assert disturbed | req_seen | !busy | ack "request withdrawn before the acknowledge";
      accept := req_seen & !busy;
      done := ack & !req_seen;
      if accept then
        assert request_stable "request captured while the register side changes it";
        assert request.valid "access made from a cleared request";
        captured := request;
        pending := true;
      endif;
      busy := accept | (busy & !done);
      ack := answered | (ack & req_seen);
    endif;

    request_stable := true;
    if core_edges_since_reg < CORE_EDGES_PER_REG_EDGE then
      core_edges_since_reg := core_edges_since_reg + 1;
    endif;
    update_disturbed();
  end;
endruleset;

-- register port reset
-- The register side ignores reg_req while it is in reset, so a master that
-- drops its request by the release is taken to drop it here.
ruleset abandon: boolean do
  rule "reg_rst_n asserted"
    !reg_reset & !calm
    & (abandon
       ? master_phase = MASTER_REQUEST
       : master_phase != MASTER_REQUEST | !DROP_REQUEST_AT_REG_RESET)
  ==>
  begin
    reg_reset := true;
    reg_reset_edges := 0;
    settle := 0;
    req := false;
    reg_ack := false;
    if !KEEP_REQUEST_DATA & request.valid then
      request.valid := false;
      undefine request.write;
      undefine request.current;
      undefine request.latest;
      undefine request.performs;
      request_stable := false;
    endif;
    if abandon then
      master_phase := MASTER_IDLE;
      undefine master_write;
    endif;
    disturbed := true;
  end;
endruleset;

rule "reg_rst_n released"
  reg_reset & reg_reset_edges >= REG_RESET_MIN_EDGES
==>
begin
  reg_reset := false;
  reg_reset_edges := 0;
  settle := SETTLE_EDGES;
end;

-- the core reset is synchronous and takes effect at the next clk edge
rule "rst_n asserted"
  !core_reset & !calm
==>
begin
  core_reset := true;
  core_reset_edges := 0;
  core_reset_reg_edges := 0;
end;

rule "rst_n released"
  core_reset
  & core_reset_edges >= CORE_RESET_MIN_EDGES
  & core_reset_reg_edges >= CORE_RESET_MIN_REG_EDGES
==>
begin
  core_reset := false;
  core_reset_edges := 0;
  core_reset_reg_edges := 0;
end;

-- From here on no reset is asserted and no request is given up, which
-- turns the liveness check below into "every request is acknowledged".
rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

invariant "reg_ack only with a request at the master"
  master_phase = MASTER_IDLE -> !reg_ack_out();

liveness "every request is acknowledged"
  calm & master_phase != MASTER_REQUEST;

cover "access held across a register port reset"
  reg_reset & busy_out() & master_phase = MASTER_IDLE;

cover "answer on its way through a core reset"
  core_reset & core_reset_edges > 1 & answer_edges > 0;

cover "command cleared by a core reset and performed after it"
  cleared & request.performs = 1 & !core_reset;

cover "new request held off by an abandoned access"
  master_phase = MASTER_REQUEST & !reg_reset & settle = 0 & !req & busy_sync[2];

cover "acknowledge completes during a core reset"
  core_reset & reg_ack_out() & master_phase = MASTER_REQUEST;

cover "answer arriving in a core reset after its request fell"
  late_answer;
