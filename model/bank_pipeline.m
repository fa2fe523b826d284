const
  ADDRESS_COUNT: 2;
  BIN_MIN: -4;
  BIN_MAX: 3;
  READ_CREDIT: 1;                    -- readout space and FIFO depth
  WEIGHT_COUNT: 3;
  UPDATE_CHOICES: ADDRESS_COUNT * WEIGHT_COUNT;

type
  address_t: 0..ADDRESS_COUNT - 1;
  count_t: 0..ADDRESS_COUNT;
  bin_t: BIN_MIN..BIN_MAX;
  weight_t: -3..2;
  sum_t: BIN_MIN - 3..BIN_MAX + 2;
  credit_t: 0..READ_CREDIT;
  slot_t: 0..READ_CREDIT - 1;

  phase_t: enum { IDLE, DRAIN, READOUT, CLEARING };
  control_t: enum { NO_CONTROL, READOUT_COMMAND, CLEAR_COMMAND, UPSTREAM_ENDS };

  update_t: record
    valid: boolean;
    address: address_t;
    value: weight_t;
    expected: bin_t;                 -- ghost bin after this update
  end;

  access_t: record
    valid: boolean;
    address: address_t;
  end;

var
  -- UPDATE PIPELINE
  crossbar: update_t;                -- cycle 0, drives A_ADDR
  read_stage: update_t;              -- cycle 1, SRAM reads
  add_stage: update_t;               -- cycle 2, drives B_ADDR and B_DIN
  write_stage: access_t;             -- cycle 3, SRAM writes
  hit_one: boolean;
  hit_two: boolean;
  forward_one: bin_t;
  forward_two: bin_t;
  read_register: bin_t;

  -- SRAM
  memory: array [address_t] of bin_t;
  sram_out: bin_t;                   -- A_DOUT, undefined after a colliding read

  -- COMMANDS AND READOUT
  phase: phase_t;
  drain_for_readout: boolean;
  upstream_pending: boolean;         -- events accepted before the command still on their way
  clear_address: address_t;
  read_next: count_t;
  space: credit_t;
  taken: count_t;
  last_taken: boolean;               -- the word of the last bin was taken at the previous edge
  read_address_register: access_t;
  read_sram_stage: access_t;         -- drives the zero write on port B
  read_word_valid: boolean;
  select_register: bin_t;
  select_valid: boolean;
  fifo: array [slot_t] of bin_t;
  fifo_count: credit_t;

  -- GHOST
  ghost: array [address_t] of bin_t;
  resets_stopped: boolean;

function clamp(sum: sum_t): bin_t;
begin
  if sum > BIN_MAX then
    return BIN_MAX;
  elsif sum < BIN_MIN then
    return BIN_MIN;
  else
    return sum;
  end;
end;

function saturated_sum(bin: bin_t; value: weight_t): bin_t;
var
  sum: sum_t;
begin
  sum := bin + value;
  return (sum < BIN_MIN ? BIN_MIN : (sum > BIN_MAX ? BIN_MAX : sum));
end;

function weight(choice: 0..WEIGHT_COUNT - 1): weight_t;
begin
  switch choice
    case 0: return -3;
    case 1: return 1;
    else return 2;
  end;
end;

function drained(): boolean;
begin
  return !upstream_pending & !crossbar.valid & !read_stage.valid & !add_stage.valid & !write_stage.valid;
end;

procedure clear_update(var stage: update_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_access(var stage: access_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_registers();
begin
  clear_update(crossbar);
  clear_update(read_stage);
  clear_update(add_stage);
  clear_access(write_stage);
  undefine hit_one;
  undefine hit_two;
  undefine forward_one;
  undefine forward_two;
  undefine read_register;
  undefine sram_out;
  phase := IDLE;
  undefine drain_for_readout;
  upstream_pending := false;
  undefine clear_address;
  undefine read_next;
  undefine space;
  undefine taken;
  last_taken := false;
  clear_access(read_address_register);
  clear_access(read_sram_stage);
  read_word_valid := false;
  undefine select_register;
  select_valid := false;
  undefine fifo;
  fifo_count := 0;
end;

startstate "power up"
begin
  clear_registers();
  for address: address_t do
    memory[address] := 0;
    ghost[address] := 0;
  end;
  resets_stopped := false;
end;

ruleset update: 0..UPDATE_CHOICES; control: control_t; ro_ready: boolean; reset: boolean do
  rule "clk_core edge"
    (update = 0 | phase = IDLE | (phase = DRAIN & upstream_pending))
    & (control = NO_CONTROL
       | (phase = IDLE & (control = READOUT_COMMAND | control = CLEAR_COMMAND))
       | (phase = DRAIN & upstream_pending & control = UPSTREAM_ENDS))
    & (!ro_ready | fifo_count > 0)
    & (!reset | (update = 0 & control = NO_CONTROL & !ro_ready & !resets_stopped))
  ==>
  var
    read_enable: boolean;
    read_address: address_t;
    write_enable: boolean;
    write_address: address_t;
    write_data: bin_t;
    write_sources: 0..3;
    operand: bin_t;
    result: bin_t;
    next_sram_out: bin_t;
    read_needed: boolean;
    forward_needed: boolean;
    issue: boolean;
    take: boolean;
    word: bin_t;
    pipeline_drained: boolean;
  begin
    pipeline_drained := drained();

    -- PORT A
    assert !(crossbar.valid & read_address_register.valid) "port A driven by an update and a readout read";
    read_enable := crossbar.valid | read_address_register.valid;
    if crossbar.valid then
      read_address := crossbar.address;
    elsif read_address_register.valid then
      read_address := read_address_register.address;
    end;

    -- OPERAND SELECT AND SATURATING ADD
    if add_stage.valid then
      if hit_one then
        assert !isundefined(forward_one) "forward register 1 selected while empty";
        operand := forward_one;
      elsif hit_two then
        assert !isundefined(forward_two) "forward register 2 selected while empty";
        operand := forward_two;
      else
        assert !isundefined(read_register) "undefined read data used as operand";
        operand := read_register;
      end;
      result := clamp(operand + add_stage.value);
      assert result = add_stage.expected "bin update differs from the in-order saturated sum";
    end;

    -- PORT B
    write_sources := 0;
    write_enable := false;
    if add_stage.valid then
      write_enable := true;
      write_address := add_stage.address;
      write_data := result;
      write_sources := write_sources + 1;
    end;
    if read_sram_stage.valid then
      write_enable := true;
      write_address := read_sram_stage.address;
      write_data := 0;
      write_sources := write_sources + 1;
    end;
    if phase = CLEARING then
      write_enable := true;
      write_address := clear_address;
      write_data := 0;
      write_sources := write_sources + 1;
      ghost[clear_address] := 0;
    end;
    assert write_sources <= 1 "port B driven by two sources";

    -- SRAM EDGE
    -- A read and a write of one address at the same edge give no defined read data. Read data
    -- that a forward register will replace is dropped as well, to keep idle fields undefined.
    read_needed := read_address_register.valid
      | (crossbar.valid
         & !(read_stage.valid & read_stage.address = crossbar.address)
         & !(add_stage.valid & add_stage.address = crossbar.address));
    undefine next_sram_out;
    if read_enable & read_needed & !(write_enable & write_address = read_address) then
      next_sram_out := memory[read_address];
    end;
    if write_enable then
      memory[write_address] := write_data;
    end;

    -- READOUT OUTPUT
    take := ro_ready & fifo_count > 0;
    if take then
      word := fifo[0];
      assert word = ghost[taken] "readout word differs from the bin";
      assert memory[taken] = 0 "bin not cleared by its readout";
      ghost[taken] := 0;
      for slot: slot_t do
        if slot < READ_CREDIT - 1 then
          if isundefined(fifo[slot + 1]) then
            undefine fifo[slot];
          else
            fifo[slot] := fifo[slot + 1];
          end;
        end;
      end;
      undefine fifo[READ_CREDIT - 1];
      fifo_count := fifo_count - 1;
      taken := taken + 1;
    end;
    if select_valid then
      assert fifo_count < READ_CREDIT "readout FIFO overflow";
      fifo[fifo_count] := select_register;
      fifo_count := fifo_count + 1;
    end;
    if read_word_valid then
      assert !isundefined(read_register) "readout word lost in the read register";
      select_register := read_register;
    else
      undefine select_register;
    end;
    select_valid := read_word_valid;
    read_word_valid := read_sram_stage.valid;

    -- READ REGISTER AND HITS
    if (read_stage.valid | read_sram_stage.valid) & !isundefined(sram_out) then
      read_register := sram_out;
    else
      undefine read_register;
    end;
    if isundefined(next_sram_out) then
      undefine sram_out;
    else
      sram_out := next_sram_out;
    end;
    hit_one := read_stage.valid & add_stage.valid & read_stage.address = add_stage.address;
    hit_two := read_stage.valid & write_stage.valid & read_stage.address = write_stage.address;

    -- READ ISSUE
    issue := phase = READOUT & read_next < ADDRESS_COUNT & space > 0;
    read_sram_stage := read_address_register;
    if issue then
      read_address_register.valid := true;
      read_address_register.address := read_next;
      read_next := read_next + 1;
    else
      clear_access(read_address_register);
    end;
    if phase = READOUT then
      space := space - (issue ? 1 : 0) + (take ? 1 : 0);
    end;

    -- FORWARD REGISTERS
    if hit_two & !isundefined(forward_one) then
      forward_two := forward_one;
    else
      undefine forward_two;
    end;
    forward_needed := add_stage.valid
      & ((read_stage.valid & read_stage.address = add_stage.address)
         | (crossbar.valid & crossbar.address = add_stage.address));
    if forward_needed then
      forward_one := result;
    else
      undefine forward_one;
    end;

    -- STAGES
    write_stage.valid := add_stage.valid;
    if add_stage.valid then
      write_stage.address := add_stage.address;
    else
      undefine write_stage.address;
    end;
    add_stage := read_stage;
    read_stage := crossbar;
    if update > 0 then
      crossbar.valid := true;
      crossbar.address := (update - 1) / WEIGHT_COUNT;
      crossbar.value := weight((update - 1) % WEIGHT_COUNT);
      crossbar.expected := saturated_sum(ghost[crossbar.address], crossbar.value);
      ghost[crossbar.address] := crossbar.expected;
    else
      clear_update(crossbar);
    end;

    -- COMMAND STATE
    switch phase
      case IDLE:
        if control != NO_CONTROL then
          phase := DRAIN;
          drain_for_readout := control = READOUT_COMMAND;
          upstream_pending := true;
        end;
      case DRAIN:
        if pipeline_drained then
          if drain_for_readout then
            phase := READOUT;
            read_next := 0;
            space := READ_CREDIT;
            taken := 0;
          else
            phase := CLEARING;
            clear_address := 0;
          end;
          undefine drain_for_readout;
        elsif control = UPSTREAM_ENDS then
          upstream_pending := false;
        end;
      case READOUT:
        if last_taken then
          phase := IDLE;
          undefine read_next;
          undefine space;
          undefine taken;
        end;
        last_taken := take & taken = ADDRESS_COUNT;
      case CLEARING:
        if clear_address = ADDRESS_COUNT - 1 then
          phase := IDLE;
          undefine clear_address;
        else
          clear_address := clear_address + 1;
        end;
    end;

    -- CORE RESET
    -- The SRAM still takes the write driven before the reset edge, so the bins now hold every
    -- update that reached port B and the ghost restarts from them.
    if reset then
      clear_registers();
      for address: address_t do
        ghost[address] := memory[address];
      end;
    end;
  end;
end;

rule "resets stop"
  !resets_stopped
==>
begin
  resets_stopped := true;
end;

-- PROPERTIES
invariant "every settled bin equals its in-order saturated sum"
  forall address: address_t do
    (crossbar.valid & crossbar.address = address)
    | (read_stage.valid & read_stage.address = address)
    | (add_stage.valid & add_stage.address = address)
    | memory[address] = ghost[address]
    | (phase = READOUT & address >= taken & address < read_next & memory[address] = 0)
  end;

invariant "no update while a readout or clear runs"
  (phase = READOUT | phase = CLEARING) -> !(crossbar.valid | read_stage.valid | add_stage.valid | write_stage.valid);

liveness "every command returns to idle once the resets stop"
  !resets_stopped | phase = IDLE;

cover "update two behind a write to its bin"
  add_stage.valid & hit_two & !hit_one;

cover "updates to one bin in consecutive cycles"
  add_stage.valid & hit_one & hit_two;

cover "colliding read"
  read_stage.valid & write_stage.valid & read_stage.address = write_stage.address & isundefined(sram_out);

cover "bin held at the positive limit"
  add_stage.valid & add_stage.expected = BIN_MAX & add_stage.value > 0;

cover "bin held at the negative limit"
  add_stage.valid & add_stage.expected = BIN_MIN & add_stage.value < 0;

cover "readout word waits for ro_ready"
  phase = READOUT & fifo_count = READ_CREDIT & space = 0;

cover "clear sweep"
  phase = CLEARING & clear_address = ADDRESS_COUNT - 1;
