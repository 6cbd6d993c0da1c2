-- SDRAM command pipeline

const
  BANKS: 2;
  ROWS: 2;
  COLUMNS: 2;
  MAX_LENGTH: 2;

  T_RCD: 2;
  T_RP: 2;
  T_RAS: 5;
  T_RC: 6;
  T_RRD: 2;
  T_WR: 2;
  T_RFC: 6;
  CAS_LATENCY: 2;

  -- Cut the refresh interval from 781 cycles so that refresh meets every traffic pattern.
  REFRESH_INTERVAL: 16;
  REFRESH_BOUND: 16;
  STALL_BOUND: 20;
  SATURATE: 7;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  column_t: 0..COLUMNS-1;
  length_t: 0..MAX_LENGTH;
  timer_t: 0..SATURATE;
  interval_t: 0..REFRESH_INTERVAL;
  word_t: 0..1;

  command_t: record
    valid: boolean;
    write: boolean;
    bank: bank_t;
    row: row_t;
    column: column_t;
    remaining: length_t;
    data: word_t;
  end;

  bank_state_t: record
    open: boolean;
    row: row_t;
    access_wait: timer_t;
    precharge_wait: timer_t;
    activate_wait: timer_t;
  end;

  sdram_command_t: enum { NOP, ACTIVATE, READ, WRITE, PRECHARGE, PRECHARGE_ALL, REFRESH };

  -- cycles since each event, counted by the checker alone
  bank_history_t: record
    since_activate: timer_t;
    since_precharge: timer_t;
    since_write: timer_t;
    open: boolean;
    row: row_t;
  end;

var
  -- controller
  bank: array [bank_t] of bank_state_t;
  activate_any_wait: timer_t;
  write_wait: timer_t;
  refresh_count: interval_t;
  refresh_pending: boolean;
  refresh_age: 0..REFRESH_BOUND;
  stall: 0..STALL_BOUND;
  current: command_t;
  next: command_t;
  done_pipe: array [1..T_WR] of boolean;
  -- DQ is busy until the part releases it, a cycle after the read data
  read_pipe: array [1..CAS_LATENCY+1] of boolean;

  -- part and checker
  -- Track the data of one word only, which covers every word by symmetry.
  memory: word_t;
  expected: word_t;
  history: array [bank_t] of bank_history_t;
  since_activate_any: timer_t;
  since_refresh: timer_t;
  writes_in_flight: 0..3;

-- Timer functions

function count_down(value: timer_t): timer_t;
begin
  if value > 0 then
    return value - 1;
  end;
  return 0;
end;

function count_up(value: timer_t; limit: timer_t): timer_t;
begin
  if value < limit then
    return value + 1;
  end;
  return limit;
end;

function at_least(value: timer_t; limit: timer_t): timer_t;
begin
  if value < limit then
    return limit;
  end;
  return value;
end;

-- Checker: every command against the part's rules

procedure check(command: sdram_command_t; b: bank_t; r: row_t);
begin
  assert since_refresh >= T_RFC | command = NOP "command inside tRFC";
  switch command
  case ACTIVATE:
    assert !history[b].open "ACTIVATE on an open bank";
    assert history[b].since_precharge >= T_RP "tRP violated";
    assert history[b].since_activate >= T_RC "tRC violated";
    assert since_activate_any >= T_RRD "tRRD violated";
  case READ, WRITE:
    assert history[b].open & history[b].row = r "access to a closed row";
    assert history[b].since_activate >= T_RCD "tRCD violated";
  case PRECHARGE:
    assert history[b].since_activate >= T_RAS "tRAS violated";
    assert history[b].since_write >= T_WR "tWR violated";
  case PRECHARGE_ALL:
    for a: bank_t do
      if history[a].open then
        assert history[a].since_activate >= T_RAS "tRAS violated";
      end;
      assert history[a].since_write >= T_WR "tWR violated";
    end;
  case REFRESH:
    for a: bank_t do
      assert !history[a].open "REFRESH with a bank open";
      assert history[a].since_precharge >= T_RP "tRP violated before REFRESH";
      assert history[a].since_activate >= T_RC "tRC violated before REFRESH";
    end;
  else
  end;
end;

procedure record_history(command: sdram_command_t; b: bank_t; r: row_t);
begin
  for a: bank_t do
    history[a].since_activate := count_up(history[a].since_activate, T_RC);
    history[a].since_precharge := count_up(history[a].since_precharge, T_RP);
    history[a].since_write := count_up(history[a].since_write, T_WR);
  end;
  since_activate_any := count_up(since_activate_any, T_RRD);
  since_refresh := count_up(since_refresh, T_RFC);

  switch command
  case ACTIVATE:
    history[b].since_activate := 1;
    history[b].open := true;
    history[b].row := r;
    since_activate_any := 1;
  case WRITE:
    history[b].since_write := 1;
  case PRECHARGE:
    history[b].since_precharge := 1;
    history[b].open := false;
  case PRECHARGE_ALL:
    for a: bank_t do
      if history[a].open then
        history[a].since_precharge := 1;
      end;
      history[a].open := false;
    end;
  case REFRESH:
    since_refresh := 1;
  else
  end;
end;

function watched(b: bank_t; r: row_t; c: column_t): boolean;
begin
  return b = 0 & r = 0 & c = 0;
end;

-- Controller: one clk_sys cycle

function bank_ready(b: bank_t; r: row_t): boolean;
begin
  return bank[b].open & bank[b].row = r;
end;

function can_precharge(b: bank_t): boolean;
begin
  return bank[b].open & bank[b].precharge_wait = 0;
end;

function can_activate(b: bank_t): boolean;
begin
  return !bank[b].open & bank[b].activate_wait = 0 & activate_any_wait = 0;
end;

procedure clock(offer: boolean; offer_write: boolean; offer_bank: bank_t; offer_row: row_t;
                offer_column: column_t; offer_length: length_t);
var
  command: sdram_command_t;
  target: bank_t;
  target_row: row_t;
  access_column: column_t;
  all_closed: boolean;
  all_precharge: boolean;
  all_activate: boolean;
begin
  command := NOP;
  target := 0;
  target_row := 0;
  access_column := 0;

  all_closed := forall b: bank_t do !bank[b].open end;
  all_precharge := forall b: bank_t do !bank[b].open | bank[b].precharge_wait = 0 end;
  all_activate := forall b: bank_t do bank[b].activate_wait = 0 end;

  -- Choose the command: refresh, current bank, look-ahead bank, access
  if refresh_pending & !current.valid then
    if !all_closed then
      if all_precharge then
        command := PRECHARGE_ALL;
      end;
    elsif all_activate then
      command := REFRESH;
    end;
  elsif current.valid & !bank_ready(current.bank, current.row) then
    target := current.bank;
    target_row := current.row;
    if bank[target].open then
      if can_precharge(target) then
        command := PRECHARGE;
      end;
    elsif can_activate(target) then
      command := ACTIVATE;
    end;
  end;

  -- Open the next command's bank early, ahead of the current stream.
  if command = NOP & !refresh_pending & next.valid & current.valid & next.bank != current.bank
     & !bank_ready(next.bank, next.row) then
    if bank[next.bank].open then
      if can_precharge(next.bank) then
        command := PRECHARGE;
        target := next.bank;
      end;
    elsif can_activate(next.bank) then
      command := ACTIVATE;
      target := next.bank;
      target_row := next.row;
    end;
  end;

  if command = NOP & current.valid & bank_ready(current.bank, current.row)
     & bank[current.bank].access_wait = 0 & (!current.write | write_wait = 0) then
    target := current.bank;
    target_row := current.row;
    access_column := current.column;
    if current.write then
      command := WRITE;
    else
      command := READ;
    end;
  end;

  -- Check and apply at the part
  check(command, target, target_row);
  assert !(command = WRITE & exists i: 1..CAS_LATENCY+1 do read_pipe[i] end) "WRITE while read data is on DQ";
  if watched(target, target_row, access_column) then
    if command = WRITE then
      memory := current.data;
    end;
    if command = READ then
      assert memory = current.data "READ returns stale data";
    end;
  end;
  record_history(command, target, target_row);

  -- Count down the controller's timers
  for b: bank_t do
    bank[b].access_wait := count_down(bank[b].access_wait);
    bank[b].precharge_wait := count_down(bank[b].precharge_wait);
    bank[b].activate_wait := count_down(bank[b].activate_wait);
  end;
  activate_any_wait := count_down(activate_any_wait);
  write_wait := count_down(write_wait);

  -- Shift the write-done and read-data pipelines
  if done_pipe[T_WR] then
    assert writes_in_flight > 0 "write_done without a write";
    writes_in_flight := writes_in_flight - 1;
  end;
  for i := T_WR to 2 by -1 do
    done_pipe[i] := done_pipe[i-1];
  end;
  done_pipe[1] := false;
  for i := CAS_LATENCY+1 to 2 by -1 do
    read_pipe[i] := read_pipe[i-1];
  end;
  read_pipe[1] := command = READ;

  -- Update the bank table
  switch command
  case ACTIVATE:
    bank[target].open := true;
    bank[target].row := target_row;
    bank[target].access_wait := at_least(bank[target].access_wait, T_RCD - 1);
    bank[target].precharge_wait := at_least(bank[target].precharge_wait, T_RAS - 1);
    bank[target].activate_wait := at_least(bank[target].activate_wait, T_RC - 1);
    activate_any_wait := T_RRD - 1;
  case PRECHARGE:
    bank[target].open := false;
    bank[target].activate_wait := at_least(bank[target].activate_wait, T_RP - 1);
  case PRECHARGE_ALL:
    for b: bank_t do
      if bank[b].open then
        bank[b].activate_wait := at_least(bank[b].activate_wait, T_RP - 1);
      end;
      bank[b].open := false;
    end;
  case REFRESH:
    for b: bank_t do
      bank[b].activate_wait := at_least(bank[b].activate_wait, T_RFC - 1);
    end;
    refresh_pending := false;
    refresh_age := 0;
  case WRITE:
    bank[target].precharge_wait := at_least(bank[target].precharge_wait, T_WR - 1);
  case READ:
    write_wait := CAS_LATENCY + 1;
  else
  end;

  -- Step the current command
  if command = READ | command = WRITE then
    current.remaining := current.remaining - 1;
    if current.remaining = 0 then
      if current.write then
        done_pipe[1] := true;
      end;
      undefine current;
      current.valid := false;
    else
      current.column := current.column + 1;
    end;
  end;

  -- Bound the cycles without an access, which catches deadlock
  if command = READ | command = WRITE | !(current.valid | next.valid) then
    stall := 0;
  else
    assert stall < STALL_BOUND "no progress";
    stall := stall + 1;
  end;

  -- Count to the next refresh
  if refresh_pending then
    assert refresh_age < REFRESH_BOUND "refresh starved";
    refresh_age := refresh_age + 1;
  end;
  if refresh_count = 0 then
    assert !refresh_pending "refresh interval missed";
    refresh_pending := true;
    refresh_count := REFRESH_INTERVAL;
  else
    refresh_count := refresh_count - 1;
  end;

  -- Move the next command up, holding it while a refresh waits
  if !current.valid & next.valid & !refresh_pending then
    current := next;
    undefine next;
    next.valid := false;
  end;

  -- Accept from the arbiter, recording what the data must be
  if offer & !next.valid then
    next.valid := true;
    next.write := offer_write;
    next.bank := offer_bank;
    next.row := offer_row;
    next.column := offer_column;
    next.remaining := offer_length;
    if watched(offer_bank, offer_row, 0) & offer_column = 0 then
      if offer_write then
        expected := 1 - expected;
      end;
      next.data := expected;
    end;
    if offer_write then
      assert writes_in_flight < 3 "write_done lost";
      writes_in_flight := writes_in_flight + 1;
    end;
  end;
end;

startstate "after initialization"
begin
  for b: bank_t do
    bank[b].open := false;
    undefine bank[b].row;
    bank[b].access_wait := 0;
    bank[b].precharge_wait := 0;
    bank[b].activate_wait := 0;
    history[b].since_activate := T_RC;
    history[b].since_precharge := T_RP;
    history[b].since_write := T_WR;
    history[b].open := false;
    undefine history[b].row;
  end;
  activate_any_wait := 0;
  write_wait := 0;
  refresh_count := REFRESH_INTERVAL;
  refresh_pending := false;
  refresh_age := 0;
  stall := 0;
  undefine current;
  current.valid := false;
  undefine next;
  next.valid := false;
  for i: 1..T_WR do
    done_pipe[i] := false;
  end;
  for i: 1..CAS_LATENCY+1 do
    read_pipe[i] := false;
  end;
  since_activate_any := T_RRD;
  since_refresh := T_RFC;
  writes_in_flight := 0;
  memory := 0;
  expected := 0;
end;

rule "idle cycle"
  true
==>
begin
  clock(false, false, 0, 0, 0, 0);
end;

ruleset write: boolean; b: bank_t; r: row_t; c: column_t; length: 1..MAX_LENGTH do
  rule "cycle with a request"
    c + length <= COLUMNS & !next.valid
  ==>
  begin
    clock(true, write, b, r, c, length);
  end;
end;
