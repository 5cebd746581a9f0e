-- ============================================================================
-- read_pipeline.m  Core read pipeline and staging, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TARGETS   : 2;
  HEAD      : 1;
  PAGE      : 3;
  DEPTH     : 2;
  STAGES    : 4;
  STREAMS   : 4;
  PAGES     : 2;
  WINDOW    : 2;
  POSITIONS : 3;
  COMMANDS  : 3;
  CMD_DEPTH : 2;
  LOADS     : 1;

  -- false: release 1.0, the hold crosses through two ONFI flops alone;
  -- true: release 1.1, the held flag sets at once and clears two edges late
  HOLD_ASYNC : false;

  -- true: also check that a list loaded before a stream's head words are
  -- staged gives that stream its flips
  LIST_RULE  : false;

type
  target_t   : 0 .. TARGETS - 1;
  word_t     : 0 .. PAGE;
  stream_t   : 0 .. STREAMS - 1;
  page_t     : 0 .. PAGES - 1;
  depth_t    : 0 .. DEPTH;
  stage_t    : 1 .. STAGES;
  pos_t      : 0 .. POSITIONS + 1;
  flips_t    : 0 .. WINDOW;

  -- word of a page as it travels from G to S3
  word_rec_t : record
    target : target_t;
    stream : stream_t;
    page   : page_t;
    word   : word_t;
    first  : boolean;
  end;

  command_kind_t : enum { CMD_READ, CMD_COLUMN, CMD_RESET };

  command_t : record
    kind   : command_kind_t;
    target : target_t;
    word   : word_t;
    page   : page_t;
  end;

  -- injector window: list positions as word indices, PAGE is the terminator
  injector_t : record
    next   : pos_t;
    count  : flips_t;
    window : array [0 .. WINDOW - 1] of word_t;
  end;

  core_target_t : record
    stream        : stream_t;
    page          : page_t;
    active        : boolean;
    start         : word_t;
    issue         : word_t;
    busy          : boolean;
    head_ok       : boolean;
    pushed        : depth_t;
    injector      : injector_t;
    loading       : boolean;
    tracking      : boolean;
    seek_pending  : boolean;
    column_stream : boolean;
    hold          : boolean;
    list_applies  : boolean;
  end;

  control_t : enum { WAIT_READY, WAIT_HEAD, READING, DONE_READING };

  onfi_target_t : record
    stream  : stream_t;
    page    : page_t;
    loaded  : boolean;
    control : control_t;
    start   : word_t;
    word    : word_t;
    sync1   : boolean;
    sync2   : boolean;
  end;

  fifo_t : record
    len   : depth_t;
    entry : array [0 .. DEPTH - 1] of word_rec_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  core       : array [target_t] of core_target_t;
  onfi       : array [target_t] of onfi_target_t;
  pipe       : array [stage_t] of word_rec_t;
  head       : array [target_t] of word_rec_t;
  staging    : array [target_t] of fifo_t;
  pops       : array [target_t] of depth_t;
  commands   : array [0 .. CMD_DEPTH - 1] of command_t;
  cmd_len    : 0 .. CMD_DEPTH;
  clock_runs : boolean;
  core_ticked: boolean;
  left       : 0 .. COMMANDS;
  loads_left : 0 .. LOADS;

-- ----------------------------------------------------------------------------
-- Error list
-- ----------------------------------------------------------------------------

-- every page carries two flips in word 0 and one in word 2
function list_position(index: pos_t): word_t;
begin
  if index < 2 then
    return 0;
  elsif index = 2 then
    return 2;
  else
    return PAGE;
  end;
end;

function flips_of(word: word_t): flips_t;
var
  count: flips_t;
begin
  count := 0;
  for i: 0 .. POSITIONS - 1 do
    if list_position(i) = word then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure injector_seek(var injector: injector_t; word: word_t);
begin
  injector.next := 0;
  while injector.next < POSITIONS & list_position(injector.next) < word do
    injector.next := injector.next + 1;
  end;
  injector.count := 0;
  undefine injector.window;
end;

procedure injector_discard(var injector: injector_t; word: word_t);
begin
  while injector.count > 0 & injector.window[0] < word do
    for i: 0 .. WINDOW - 2 do
      if i + 1 < injector.count then
        injector.window[i] := injector.window[i + 1];
      end;
    end;
    injector.count := injector.count - 1;
    undefine injector.window[injector.count];
  end;
end;

-- A tracking window is ready once it reaches past the word, holds the
-- terminator or is full. Without tracking the word goes out unflipped.
function injector_ready(c: core_target_t): boolean;
begin
  if c.loading then
    return false;
  elsif !c.tracking then
    return true;
  else
    return c.injector.count = WINDOW
           | exists i: 0 .. WINDOW - 1 do
               i < c.injector.count & c.injector.window[i] > c.issue
             end;
  end;
end;

function in_flight(t: target_t): depth_t;
var
  count: depth_t;
begin
  count := 0;
  for s: stage_t do
    if !isundefined(pipe[s].target) then
      if pipe[s].target = t & !pipe[s].first then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function credit(t: target_t): boolean;
begin
  return core[t].pushed + in_flight(t) < DEPTH;
end;

-- held flag as the front end sees it
function held(t: target_t): boolean;
begin
  if HOLD_ASYNC then
    return !onfi[t].sync2;
  else
    return onfi[t].sync2;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure hold_sync_reset(t: target_t);
begin
  onfi[t].sync1 := false;
  onfi[t].sync2 := false;
end;

startstate "both targets idle, clock running"
begin
  for t: target_t do
    undefine core[t];
    core[t].stream := 0;
    core[t].page := 0;
    core[t].active := false;
    core[t].busy := false;
    core[t].head_ok := false;
    core[t].pushed := 0;
    core[t].loading := false;
    core[t].tracking := false;
    core[t].seek_pending := false;
    core[t].column_stream := false;
    core[t].hold := false;
    core[t].list_applies := false;
    undefine onfi[t];
    onfi[t].stream := 0;
    onfi[t].page := 0;
    onfi[t].loaded := false;
    onfi[t].control := DONE_READING;
    hold_sync_reset(t);
    undefine head[t];
    undefine staging[t];
    staging[t].len := 0;
    pops[t] := 0;
  end;
  undefine pipe;
  undefine commands;
  cmd_len := 0;
  clock_runs := true;
  core_ticked := false;
  left := COMMANDS;
  loads_left := LOADS;
end;

-- ----------------------------------------------------------------------------
-- Core clock
-- ----------------------------------------------------------------------------

procedure stream_seek(t: target_t);
begin
  if core[t].loading then
    core[t].seek_pending := true;
  else
    core[t].tracking := true;
    injector_seek(core[t].injector, core[t].start);
  end;
end;

-- pick is the target granted in this cycle, TARGETS for none
ruleset pick: 0 .. TARGETS do
  rule "core clock"
    pick = TARGETS
    | (core[pick].active & core[pick].issue < PAGE
       & (core[pick].issue < core[pick].start + HEAD | credit(pick))
       & injector_ready(core[pick]))
  ==>
  var
    item: word_rec_t;
    command: command_t;
    flips: flips_t;
    hold_next: array [target_t] of boolean;
  begin
    core_ticked := true;

    -- head hold, from this cycle's register values
    for t: target_t do
      hold_next[t] := core[t].column_stream & (core[t].hold | core[t].loading);
      if core[t].head_ok then
        core[t].column_stream := false;
      end;
    end;

    -- S3 write
    if !isundefined(pipe[STAGES].target) then
      item := pipe[STAGES];
      -- a word of a stream that has ended is not written
      if item.stream != core[item.target].stream then
      elsif item.first then
        head[item.target] := item;
      else
        alias fifo: staging[item.target] do
          assert fifo.len < DEPTH "staging overflow";
          fifo.entry[fifo.len] := item;
          fifo.len := fifo.len + 1;
          core[item.target].pushed := core[item.target].pushed + 1;
        end;
      end;
    end;

    -- G to S1 move on
    for s: 0 .. STAGES - 2 do
      pipe[STAGES - s] := pipe[STAGES - s - 1];
    end;
    undefine pipe[1];

    -- grant
    if pick < TARGETS then
      alias c: core[pick] do
        assert !LIST_RULE | !c.list_applies | c.tracking "word misses the flips of its list";
        if c.tracking then
          injector_discard(c.injector, c.issue);
          flips := 0;
          for i: 0 .. WINDOW - 1 do
            if i < c.injector.count then
              if c.injector.window[i] = c.issue then
                flips := flips + 1;
              end;
            end;
          end;
          assert flips = flips_of(c.issue) "word leaves with a wrong flip mask";
        end;
        item.target := pick;
        item.stream := c.stream;
        item.page := c.page;
        item.word := c.issue;
        item.first := c.issue < c.start + HEAD;
        pipe[1] := item;
        c.issue := c.issue + 1;
      end;
    end;

    -- head words complete
    for t: target_t do
      if core[t].active & !core[t].head_ok & core[t].issue >= core[t].start + HEAD
         & !exists s: stage_t do !isundefined(pipe[s].target) & pipe[s].target = t & pipe[s].first end then
        core[t].head_ok := true;
      end;
    end;

    -- injector refill, one position a cycle
    for t: target_t do
      alias j: core[t].injector do
        if core[t].active & core[t].tracking & !core[t].loading
           & j.count < WINDOW & j.next <= POSITIONS then
          j.window[j.count] := list_position(j.next);
          j.count := j.count + 1;
          j.next := j.next + 1;
        end;
      end;
    end;

    -- command from the ONFI side
    if cmd_len > 0 then
      command := commands[0];
      for i: 0 .. CMD_DEPTH - 2 do
        if i + 1 < cmd_len then
          commands[i] := commands[i + 1];
        end;
      end;
      cmd_len := cmd_len - 1;
      undefine commands[cmd_len];
      alias c: core[command.target] do
        c.stream := (c.stream + 1) % STREAMS;
        c.head_ok := false;
        c.column_stream := command.kind = CMD_COLUMN;
        c.list_applies := LIST_RULE & command.kind != CMD_RESET;
        switch command.kind
          case CMD_READ:
            c.page := command.page;
            c.active := true;
            c.busy := true;
            c.start := 0;
            c.issue := 0;
            stream_seek(command.target);
          case CMD_COLUMN:
            c.active := true;
            c.start := command.word;
            c.issue := command.word;
            stream_seek(command.target);
          case CMD_RESET:
            c.active := false;
            c.busy := true;
            undefine c.start;
            undefine c.issue;
            undefine c.injector;
        end;
      end;
    end;

    -- R/B# from core state alone
    for t: target_t do
      if core[t].busy & (!core[t].active | core[t].head_ok) then
        core[t].busy := false;
      end;
    end;

    -- The 1.1 synchronizer clears both stages at once while the hold is set.
    for t: target_t do
      core[t].hold := hold_next[t];
      if HOLD_ASYNC & core[t].hold then
        hold_sync_reset(t);
      end;
    end;
  end;
end;

-- pop pointer reaches the core through its synchronizer
ruleset t: target_t do
  rule "pop seen by the core"
    pops[t] > 0
  ==>
  begin
    pops[t] := pops[t] - 1;
    core[t].pushed := core[t].pushed - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Position list load
-- ----------------------------------------------------------------------------

-- The load clears the window and stops tracking. A stream that started
-- during the load seeks when the load ends, any other stream runs unflipped.
ruleset t: target_t do
  rule "list load starts"
    loads_left > 0 & !core[t].loading
  ==>
  begin
    loads_left := loads_left - 1;
    core[t].loading := true;
    if core[t].active
       & ((core[t].column_stream & core[t].head_ok)
          | (!core[t].column_stream & core[t].issue > core[t].start)) then
      core[t].list_applies := false;
    end;
    core[t].tracking := false;
    core[t].seek_pending := false;
    undefine core[t].injector;
  end;

  rule "list load ends"
    core[t].loading
  ==>
  begin
    core[t].loading := false;
    if core[t].seek_pending then
      core[t].seek_pending := false;
      if core[t].active then
        core[t].tracking := true;
        injector_seek(core[t].injector, core[t].start);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- ONFI clock and controller
-- ----------------------------------------------------------------------------

-- one ONFI clock edge: stale entries drop and the hold synchronizer shifts
procedure onfi_edge();
begin
  core_ticked := false;
  for t: target_t do
    alias fifo: staging[t] do
      if fifo.len > 0 then
        if fifo.entry[0].stream != onfi[t].stream then
          for i: 0 .. DEPTH - 2 do
            if i + 1 < fifo.len then
              fifo.entry[i] := fifo.entry[i + 1];
            end;
          end;
          fifo.len := fifo.len - 1;
          undefine fifo.entry[fifo.len];
          pops[t] := pops[t] + 1;
        end;
      end;
    end;

    onfi[t].sync2 := onfi[t].sync1;
    if HOLD_ASYNC then
      onfi[t].sync1 := !core[t].hold;
    else
      onfi[t].sync1 := core[t].hold;
    end;
  end;
end;

procedure send_command(kind: command_kind_t; t: target_t; word: word_t);
begin
  commands[cmd_len].kind := kind;
  commands[cmd_len].target := t;
  commands[cmd_len].word := word;
  commands[cmd_len].page := onfi[t].page;
  cmd_len := cmd_len + 1;
  onfi[t].stream := (onfi[t].stream + 1) % STREAMS;
  left := left - 1;
end;

-- the core has run enough cycles for tCCS
function column_settled(t: target_t): boolean;
begin
  return cmd_len = 0 & onfi[t].control = WAIT_HEAD
         & (core[t].head_ok | core[t].hold);
end;

ruleset t: target_t do

  rule "controller page read"
    clock_runs & core_ticked & left > 0 & cmd_len < CMD_DEPTH
    & onfi[t].control != WAIT_READY
  ==>
  begin
    onfi_edge();
    onfi[t].page := (onfi[t].page + 1) % PAGES;
    send_command(CMD_READ, t, 0);
    onfi[t].loaded := true;
    onfi[t].control := WAIT_READY;
    onfi[t].start := 0;
    onfi[t].word := 0;
  end;

  rule "controller change read column"
    clock_runs & core_ticked & left > 0 & cmd_len < CMD_DEPTH
    & (onfi[t].control = READING | onfi[t].control = DONE_READING)
    & onfi[t].loaded
  ==>
  begin
    onfi_edge();
    send_command(CMD_COLUMN, t, 1);
    onfi[t].control := WAIT_HEAD;
    onfi[t].start := 1;
    onfi[t].word := 1;
  end;

  rule "controller FFh reset"
    clock_runs & core_ticked & left > 0 & cmd_len < CMD_DEPTH
  ==>
  begin
    onfi_edge();
    send_command(CMD_RESET, t, 0);
    onfi[t].loaded := false;
    undefine onfi[t].start;
    undefine onfi[t].word;
    onfi[t].control := WAIT_READY;
  end;

  rule "R/B# seen"
    clock_runs & !core[t].busy & cmd_len = 0 & onfi[t].control = WAIT_READY
  ==>
  begin
    if !onfi[t].loaded then
      onfi[t].control := DONE_READING;
    else
      onfi[t].control := READING;
    end;
  end;

  -- With CLK running, tCCS also gives the hold two ONFI edges to cross.
  rule "tCCS elapsed"
    clock_runs & column_settled(t) & held(t) = core[t].hold
  ==>
  begin
    onfi[t].control := READING;
  end;

  rule "tCCS elapsed with the clock stopped"
    !clock_runs & column_settled(t)
  ==>
  begin
    onfi[t].control := READING;
  end;

  rule "controller reads a word"
    clock_runs & core_ticked & onfi[t].control = READING
  ==>
  var
    item: word_rec_t;
  begin
    if onfi[t].word < onfi[t].start + HEAD then
      -- a held head word reads as missing
      if !held(t) then
        item := head[t];
        assert !isundefined(item.target) "head register empty at first data";
        assert item.stream = onfi[t].stream & item.page = onfi[t].page & item.word = onfi[t].word "stale head word output";
        onfi[t].word := onfi[t].word + 1;
      end;
    else
      alias fifo: staging[t] do
        if fifo.len > 0 then
          if fifo.entry[0].stream = onfi[t].stream then
            item := fifo.entry[0];
            assert item.page = onfi[t].page & item.word = onfi[t].word "old stream data output as new stream word";
            for i: 0 .. DEPTH - 2 do
              if i + 1 < fifo.len then
                fifo.entry[i] := fifo.entry[i + 1];
              end;
            end;
            fifo.len := fifo.len - 1;
            undefine fifo.entry[fifo.len];
            pops[t] := pops[t] + 1;
            onfi[t].word := onfi[t].word + 1;
          end;
        end;
      end;
    end;
    onfi_edge();
    if onfi[t].word = PAGE then
      onfi[t].control := DONE_READING;
      undefine onfi[t].start;
      undefine onfi[t].word;
    end;
  end;

end;

rule "ONFI clock idle cycle"
  clock_runs & core_ticked
==>
begin
  onfi_edge();
end;

-- Every model step ends between bus cycles, so CLK may stop after any of them.
rule "controller stops the clock"
  clock_runs
==>
begin
  clock_runs := false;
end;

rule "controller restarts the clock"
  !clock_runs
==>
begin
  clock_runs := true;
end;

rule "ONFI soft reset"
  clock_runs & left > 0
==>
begin
  left := left - 1;
  for t: target_t do
    onfi[t].stream := 0;
    onfi[t].control := DONE_READING;
    onfi[t].loaded := false;
    undefine onfi[t].start;
    undefine onfi[t].word;
    hold_sync_reset(t);
    core[t].stream := 0;
    core[t].active := false;
    core[t].busy := false;
    core[t].head_ok := false;
    core[t].column_stream := false;
    core[t].hold := false;
    core[t].list_applies := false;
    core[t].tracking := false;
    core[t].seek_pending := false;
    undefine core[t].start;
    undefine core[t].issue;
    undefine core[t].injector;
    core[t].pushed := 0;
    undefine staging[t];
    staging[t].len := 0;
    pops[t] := 0;
    undefine head[t];
  end;
  -- the reset also empties G to S3, since the stream numbers start again
  undefine pipe;
  undefine commands;
  cmd_len := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "staging never overflows"
  forall t: target_t do staging[t].len <= DEPTH end;

liveness "target 0 becomes ready"
  !core[0].busy;

liveness "target 1 becomes ready"
  !core[1].busy;

liveness "target 0 read completes"
  onfi[0].control = DONE_READING;
