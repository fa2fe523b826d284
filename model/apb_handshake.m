const
  PRESET_MIN_PCLK: 4;                -- presetn low for at least this many pclk edges
  CORE_RESET_MIN_PCLK: 4;            -- core_rst_n low for at least this many pclk edges
  CORE_RESET_MIN_CLK: 16;            -- and this many clk_core edges
  TABLE_ACK_EDGES: 3;
  -- Between two pclk edges clk_core makes two or three edges (10 ns against 25 ns). The
  -- minimum reset lengths hold the handshake safe only within a range of this ratio.
  RATIO_BOUND: true;
  CLK_PER_PCLK_MIN: 2;
  CLK_PER_PCLK_MAX: 3;

type
  master_t: enum { MASTER_IDLE, MASTER_SETUP, MASTER_ACCESS };
  slave_t: enum { WAIT, IDLE, REQUEST, DONE };
  kind_t: enum { REGISTER_ACCESS, TABLE_ACCESS };
  core_state_t: enum { CORE_RUNNING, CORE_IN_RESET, PRESET_VALUE };
  closed_t: enum { OPEN, ANSWERED, ERRORED, ABORTED };

var
  -- APB MASTER
  master: master_t;
  master_kind: kind_t;
  captured: boolean;                 -- ghost: the slave captured this transfer
  reset_seen: boolean;               -- ghost: a core reset overlapped this transfer

  -- APB SLAVE
  presetn: boolean;
  preset_count: 0..PRESET_MIN_PCLK;
  release_sync1: boolean;
  release_sync2: boolean;
  slave: slave_t;
  request: boolean;
  ack_sync1: boolean;
  ack_sync2: boolean;
  ack_sync_late: boolean;
  core_state_sync1: core_state_t;
  core_state_sync2: core_state_t;
  core_state_sync_late: boolean;
  apb_ready: boolean;
  reset_error: boolean;              -- apb_slverr given by the slave for a core reset
  answer_current: boolean;           -- ghost: apb_rdata holds this transfer's result

  -- HELD REGISTERS, NO RESET
  held_kind: kind_t;
  held_performed: boolean;           -- ghost
  held_reset_after: boolean;         -- ghost: the core was reset after carrying it out
  held_closed: closed_t;             -- ghost: how the transfer of the held access ended

  -- CORE
  core_rst_n: boolean;
  core_reset_count: 0..CORE_RESET_MIN_PCLK;
  core_reset_clk_count: 0..CORE_RESET_MIN_CLK;
  reset_sync1: boolean;
  reset_sync_late: boolean;
  early_reset: boolean;              -- synchronizer output
  core_reset: boolean;               -- core reset register, active high
  request_sync1: boolean;
  request_sync2: boolean;
  request_sync_late: boolean;
  seen_low: boolean;
  ack: boolean;
  pending: 0..TABLE_ACK_EDGES;
  cross_current: boolean;            -- ghost: crossing registers hold the held access's result

  -- SCHEDULE
  clk_since_pclk: 0..CLK_PER_PCLK_MAX;
  resets_stopped: boolean;

-- SYNCHRONIZER FIRST STAGE
-- A level that changed just before the edge can resolve to its old value once, so a crossing
-- takes two or three edges.
function sample(input: boolean; stage: boolean; late: boolean): boolean;
begin
  if late then
    return stage;
  else
    return input;
  end;
end;

function level(state: core_state_t): boolean;
begin
  return state != CORE_RUNNING;
end;

function core_reset_active(): boolean;
begin
  return !core_rst_n | reset_sync1 | early_reset | core_reset
    | core_state_sync1 = CORE_IN_RESET | core_state_sync2 = CORE_IN_RESET;
end;

procedure note_reset();
begin
  if master != MASTER_IDLE & core_reset_active() then
    reset_seen := true;
  end;
end;

procedure reset_slave();
begin
  slave := WAIT;
  request := false;
  ack_sync1 := true;
  ack_sync2 := true;
  ack_sync_late := false;
  core_state_sync1 := PRESET_VALUE;
  core_state_sync2 := PRESET_VALUE;
  core_state_sync_late := false;
  apb_ready := false;
  undefine reset_error;
  undefine answer_current;
end;

procedure abort_transfer();
begin
  if master = MASTER_ACCESS & captured & held_closed = OPEN then
    held_closed := ABORTED;
  end;
  master := MASTER_IDLE;
  undefine master_kind;
  undefine captured;
  undefine reset_seen;
end;

startstate "both resets asserted"
begin
  master := MASTER_IDLE;
  undefine master_kind;
  undefine captured;
  undefine reset_seen;
  presetn := false;
  preset_count := 0;
  release_sync1 := false;
  release_sync2 := false;
  reset_slave();
  undefine held_kind;
  held_performed := false;
  held_reset_after := false;
  held_closed := ABORTED;
  core_rst_n := false;
  core_reset_count := 0;
  core_reset_clk_count := 0;
  reset_sync1 := true;
  reset_sync_late := false;
  early_reset := true;
  core_reset := true;
  request_sync1 := false;
  request_sync2 := false;
  request_sync_late := false;
  seen_low := false;
  ack := false;
  pending := 0;
  cross_current := false;
  clk_since_pclk := 0;
  resets_stopped := false;
end;

-- PCLK EDGE
ruleset start: boolean; kind: kind_t; back_to_back: boolean; ack_late: boolean; state_late: boolean do
  rule "pclk edge"
    (!RATIO_BOUND | clk_since_pclk >= CLK_PER_PCLK_MIN)
    & (!start | (presetn & master = MASTER_IDLE))
    & (!back_to_back | (master = MASTER_ACCESS & apb_ready))
    & (start | back_to_back | kind = REGISTER_ACCESS)
    & (!ack_late | (presetn & release_sync2 & ack != ack_sync1 & !ack_sync_late))
    & (!state_late | (presetn & release_sync2 & core_reset != level(core_state_sync1)
                      & !core_state_sync_late))
  ==>
  var
    select_and_enable: boolean;
    ack_rises: boolean;
  begin
    select_and_enable := master = MASTER_ACCESS;

    -- MASTER
    switch master
      case MASTER_IDLE:
        if start then
          master := MASTER_SETUP;
          master_kind := kind;
          captured := false;
          reset_seen := false;
        end;
      case MASTER_SETUP:
        master := MASTER_ACCESS;
      case MASTER_ACCESS:
        if apb_ready then
          if reset_error then
            assert reset_seen "transfer ended with apb_slverr although no core reset overlapped it";
            assert !(captured & held_performed) | held_reset_after
              "transfer took effect but ended with apb_slverr, and no core reset followed its action edge";
            if captured then
              held_closed := ERRORED;
            end;
          else
            assert captured "transfer answered without being captured";
            assert answer_current "transfer answered by a stale acknowledge";
            assert held_performed "transfer answered but not carried out";
            held_closed := ANSWERED;
          end;
          if back_to_back then
            master := MASTER_SETUP;
            master_kind := kind;
            captured := false;
            reset_seen := false;
          else
            master := MASTER_IDLE;
            undefine master_kind;
            undefine captured;
            undefine reset_seen;
          end;
        end;
    end;

    -- SLAVE
    if !presetn then
      if preset_count < PRESET_MIN_PCLK then
        preset_count := preset_count + 1;
      end;
    elsif !release_sync2 then
      release_sync2 := release_sync1;
      release_sync1 := true;
    else
      switch slave
        case WAIT:
          if !ack_sync2 then
            slave := IDLE;
          end;
        case IDLE:
          if select_and_enable then
            if core_state_sync2 != CORE_RUNNING then
              apb_ready := true;
              reset_error := true;
              answer_current := false;
              slave := DONE;
            else
              held_kind := master_kind;
              held_performed := false;
              held_reset_after := false;
              held_closed := OPEN;
              cross_current := false;
              captured := true;
              request := true;
              slave := REQUEST;
            end;
          end;
        case REQUEST:
          if core_state_sync2 != CORE_RUNNING then
            apb_ready := true;
            reset_error := true;
            answer_current := false;
            request := false;
            slave := DONE;
          elsif ack_sync2 then
            apb_ready := true;
            reset_error := false;
            answer_current := cross_current;
            request := false;
            slave := DONE;
          end;
        case DONE:
          apb_ready := false;
                  undefine reset_error;
          undefine answer_current;
          slave := WAIT;
      end;

      -- SYNCHRONIZERS
      ack_rises := !ack_sync2 & ack_sync1;
      ack_sync2 := ack_sync1;
      ack_sync1 := sample(ack, ack_sync1, ack_late);
      ack_sync_late := ack_late;
      assert !ack_rises | slave = REQUEST "acknowledge rises while the slave expects none";

      core_state_sync2 := core_state_sync1;
      if !state_late then
        core_state_sync1 := (core_reset ? CORE_IN_RESET : CORE_RUNNING);
      end;
      core_state_sync_late := state_late;
    end;

    if !core_rst_n & core_reset_count < CORE_RESET_MIN_PCLK then
      core_reset_count := core_reset_count + 1;
    end;
    clk_since_pclk := 0;
    note_reset();
  end;
end;

-- CLK_CORE EDGE
ruleset request_late: boolean; reset_late: boolean do
  rule "clk_core edge"
    (!RATIO_BOUND | clk_since_pclk < CLK_PER_PCLK_MAX)
    & (!request_late | (request != request_sync1 & !request_sync_late))
    & (!reset_late | (!core_rst_n != reset_sync1 & !reset_sync_late))
  ==>
  var
    request_rises: boolean;
  begin
    request_rises := !request_sync2 & request_sync1;

    -- RESET OR HANDSHAKE
    if core_reset then
      if held_performed then
        held_reset_after := true;
      end;
      ack := false;
      seen_low := false;
      pending := 0;
    else
      if pending > 0 then
        pending := pending - 1;
        if pending = 0 then
          ack := true;
          cross_current := true;
        end;
      elsif request_sync2 & !ack & seen_low then
        assert !held_performed "access carried out twice";
        assert held_closed != ERRORED "access took effect after its transfer ended with apb_slverr";
        held_performed := true;
        if held_kind = TABLE_ACCESS then
          pending := TABLE_ACK_EDGES;
        else
          ack := true;
          cross_current := true;
        end;
      elsif !request_sync2 then
        ack := false;
        seen_low := true;
      end;
    end;

    -- SYNCHRONIZERS
    request_sync2 := request_sync1;
    request_sync1 := sample(request, request_sync1, request_late);
    request_sync_late := request_late;
    assert !request_rises | (!ack & pending = 0) "request rises while the core is busy";

    core_reset := early_reset;
    early_reset := reset_sync1;
    reset_sync1 := sample(!core_rst_n, reset_sync1, reset_late);
    reset_sync_late := reset_late;

    if RATIO_BOUND then
      clk_since_pclk := clk_since_pclk + 1;
    end;
    if !core_rst_n & core_reset_clk_count < CORE_RESET_MIN_CLK then
      core_reset_clk_count := core_reset_clk_count + 1;
    end;
    note_reset();
  end;
end;

-- RESET PINS
rule "presetn falls"
  presetn & !resets_stopped
==>
begin
  presetn := false;
  preset_count := 0;
  release_sync1 := false;
  release_sync2 := false;
  reset_slave();
  abort_transfer();
end;

rule "presetn rises"
  !presetn & preset_count = PRESET_MIN_PCLK
==>
begin
  presetn := true;
  undefine preset_count;
end;

rule "core_rst_n falls"
  core_rst_n & !resets_stopped
==>
begin
  core_rst_n := false;
  core_reset_count := 0;
  core_reset_clk_count := 0;
  note_reset();
end;

rule "core_rst_n rises"
  !core_rst_n & core_reset_count = CORE_RESET_MIN_PCLK & core_reset_clk_count = CORE_RESET_MIN_CLK
==>
begin
  core_rst_n := true;
  undefine core_reset_count;
  undefine core_reset_clk_count;
end;

rule "resets stop"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

-- PROPERTIES
liveness "every transfer ends once the resets stop"
  !resets_stopped | master = MASTER_IDLE;

cover "table access answered"
  slave = DONE & apb_ready & !reset_error & held_kind = TABLE_ACCESS;

cover "transfer carried out, then ended with apb_slverr by a core reset"
  slave = DONE & apb_ready & reset_error & captured & held_performed;

cover "access of a transfer lost to presetn carried out"
  held_closed = ABORTED & held_performed & ack;
