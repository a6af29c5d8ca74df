-- ---------------------------------------------------------------------------
-- rma_bank_pipeline.m : bank pipeline, one rule firing per clock
-- ---------------------------------------------------------------------------

const
  PORT_COUNT     : 2;
  SET_COUNT      : 2;
  WAY_COUNT      : 2;
  TAG_COUNT      : 3;
  HALF_COUNT     : 2;
  WORD_COUNT     : 2;
  QUEUE_DEPTH    : 3;
  HOST_DEPTH     : 2;
  VALUE_COUNT    : 4;
  REQUEST_BUDGET : 5;
  CHOICE_COUNT   : 10;
  PRELOAD_COUNT  : 3;
  PUT_VALUE      : 3;

  -- Fault switches, all false for the plan as written
  NO_TAG_FORWARD      : false;
  NO_REPLAY           : false;
  NO_RESULT_FORWARD   : false;
  ROOM_CHECK_INVERTED : false;
  HIT_CHECK_ONE_WAY   : false;
  DROP_SQUASHED       : false;
  GET_DROPS_DIRTY     : false;

type
  port_t        : 0..PORT_COUNT-1;
  set_t         : 0..SET_COUNT-1;
  way_t         : 0..WAY_COUNT-1;
  tag_t         : 0..TAG_COUNT-1;
  half_t        : 0..HALF_COUNT-1;
  word_t        : 0..WORD_COUNT-1;
  value_t       : 0..VALUE_COUNT-1;
  slot_t        : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  host_count_t  : 0..HOST_DEPTH;
  budget_t      : 0..REQUEST_BUDGET;
  choice_t      : 0..CHOICE_COUNT;
  preload_t     : 0..PRELOAD_COUNT-1;

  port_mask     : array [port_t] of boolean;
  half_data     : array [word_t] of value_t;
  line_data     : array [half_t] of half_data;
  line_image    : array [set_t] of array [tag_t] of line_data;

  operation : enum { ATOMIC_ADD, BLOCK_GET, BLOCK_PUT };

  request_t : record
    op   : operation;
    port : port_t;
    set  : set_t;
    tag  : tag_t;
    half : half_t;
    word : word_t;
  end;

  tag_entry : record
    valid : boolean;
    tag   : tag_t;
    dirty : port_mask;
  end;
  tag_row : array [way_t] of tag_entry;

  -- Hit check and data read
  check_stage : record
    valid    : boolean;
    request  : request_t;
    tag_out  : tag_row;
    checked  : boolean;
    way      : way_t;
    expected : value_t;
  end;

  alu_stage : record
    valid    : boolean;
    request  : request_t;
    way      : way_t;
    operand  : half_data;
    expected : value_t;
  end;

  result_register : record
    valid : boolean;
    set   : set_t;
    way   : way_t;
    half  : half_t;
    data  : half_data;
  end;

  write_register : record
    valid : boolean;
    set   : set_t;
    way   : way_t;
    data  : half_data;
  end;

  tag_write_register : record
    valid : boolean;
    set   : set_t;
    row   : tag_row;
  end;

  sequencer_state : enum { RUN, MISS_EVICT, MISS_WAIT, HIT_WRITE_BACK };

  sequencer_t : record
    state    : sequencer_state;
    request  : request_t;
    way      : way_t;
    victim   : tag_entry;
    expected : line_data;
  end;

  host_kind : enum { HOST_WRITE, HOST_FILL, HOST_GET };

  host_entry : record
    kind : host_kind;
    set  : set_t;
    tag  : tag_t;
    data : line_data;
  end;

  read_return : record
    valid    : boolean;
    kind     : host_kind;
    set      : set_t;
    tag      : tag_t;
    data     : line_data;
    expected : line_data;
  end;

  machine_t : record
    -- Input queue and pipeline
    queue         : array [slot_t] of request_t;
    queue_count   : queue_count_t;
    check         : check_stage;
    alu           : alu_stage;
    result        : result_register;
    write         : array [half_t] of write_register;
    tag_write     : tag_write_register;
    sequencer     : sequencer_t;

    -- SRAMs and LRU flops
    tag_sram      : array [set_t] of tag_row;
    data_sram     : array [half_t] of array [set_t] of array [way_t] of half_data;
    lru           : array [set_t] of way_t;

    -- Host port and memory, in order
    host          : array [0..HOST_DEPTH-1] of host_entry;
    host_count    : host_count_t;
    returned      : read_return;
    memory        : line_image;

    -- Serial execution in the bank's order, no hardware
    host_expected : array [0..HOST_DEPTH-1] of line_data;
    serial        : line_image;
    written       : array [set_t] of array [tag_t] of port_mask;
    budget        : budget_t;
    accepted      : budget_t;
    completed     : budget_t;
  end;

var
  bank : machine_t;

-- ---------------------------------------------------------------------------
-- Requests offered by the crossbar
-- ---------------------------------------------------------------------------

-- Lines A, B and C share set 0, and line D is in set 1
function offered(choice : choice_t) : request_t;
var request : request_t;
begin
  request.op := ATOMIC_ADD;
  request.port := 0;
  request.set := 0;
  request.tag := 0;
  request.half := 0;
  request.word := 0;
  switch choice
  case 0:
  case 1:
    request.port := 1;
  case 2:
    request.word := 1;
  case 3:
    request.port := 1;
    request.half := 1;
  case 4:
    request.tag := 1;
  case 5:
    request.port := 1;
    request.tag := 2;
  case 6:
    request.set := 1;
  case 7:
    request.op := BLOCK_GET;
  case 8:
    request.op := BLOCK_GET;
    request.tag := 2;
  case 9:
    request.op := BLOCK_PUT;
    request.port := 1;
  end;
  if request.op != ATOMIC_ADD then
    undefine request.half;
    undefine request.word;
  end;
  return request;
end;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function no_ports() : port_mask;
var mask : port_mask;
begin
  for p : port_t do
    mask[p] := false;
  end;
  return mask;
end;

function any_port(mask : port_mask) : boolean;
begin
  return exists p : port_t do mask[p] end;
end;

function empty_entry() : tag_entry;
var entry : tag_entry;
begin
  undefine entry;
  entry.valid := false;
  return entry;
end;

-- Tag row as a lookup sees it, with the pending tag write forwarded by set
function forwarded_row(m : machine_t; s : set_t; sram_row : tag_row) : tag_row;
begin
  if m.tag_write.valid & m.tag_write.set = s & !NO_TAG_FORWARD then
    return m.tag_write.row;
  end;
  return sram_row;
end;

function current_row(m : machine_t; s : set_t) : tag_row;
begin
  if m.tag_write.valid & m.tag_write.set = s then
    return m.tag_write.row;
  end;
  return m.tag_sram[s];
end;

function same_row(w : write_register; s : set_t; v : way_t) : boolean;
begin
  return w.valid & w.set = s & w.way = v;
end;

function both_halves_equal(a : line_data; b : line_data) : boolean;
begin
  return forall h : half_t do forall i : word_t do a[h][i] = b[h][i] end end;
end;

procedure push_host(kind : host_kind; s : set_t; t : tag_t; data : line_data; expected : line_data);
begin
  assert bank.host_count < HOST_DEPTH "host queue overflow";
  bank.host[bank.host_count].kind := kind;
  bank.host[bank.host_count].set := s;
  bank.host[bank.host_count].tag := t;
  if kind = HOST_WRITE then
    bank.host[bank.host_count].data := data;
  end;
  if kind = HOST_GET then
    bank.host_expected[bank.host_count] := expected;
  end;
  bank.host_count := bank.host_count + 1;
end;

-- ---------------------------------------------------------------------------
-- Start states
-- ---------------------------------------------------------------------------

-- Tags cleared, then a preload of lines that earlier traffic left behind.
-- Every line starts at zero in memory and in the cache.
ruleset preload : preload_t do
  startstate "preload"
  var zero : line_data;
  begin
    undefine bank;
    for h : half_t do
      for i : word_t do
        zero[h][i] := 0;
      end;
    end;

    for s : set_t do
      for t : tag_t do
        bank.memory[s][t] := zero;
        bank.serial[s][t] := zero;
        bank.written[s][t] := no_ports();
      end;
      for v : way_t do
        bank.tag_sram[s][v] := empty_entry();
        for h : half_t do
          bank.data_sram[h][s][v] := zero[h];
        end;
      end;
      bank.lru[s] := 0;
    end;

    switch preload
    case 0:
    case 1:
      -- A clean in way 0, B dirty by port 1 in way 1
      bank.tag_sram[0][0].valid := true;
      bank.tag_sram[0][0].tag := 0;
      bank.tag_sram[0][0].dirty := no_ports();
      bank.tag_sram[0][1].valid := true;
      bank.tag_sram[0][1].tag := 1;
      bank.tag_sram[0][1].dirty := no_ports();
      bank.tag_sram[0][1].dirty[1] := true;
    case 2:
      -- A dirty by port 0 in way 1, B clean in way 0, D clean
      bank.tag_sram[0][1].valid := true;
      bank.tag_sram[0][1].tag := 0;
      bank.tag_sram[0][1].dirty := no_ports();
      bank.tag_sram[0][1].dirty[0] := true;
      bank.tag_sram[0][0].valid := true;
      bank.tag_sram[0][0].tag := 1;
      bank.tag_sram[0][0].dirty := no_ports();
      bank.tag_sram[1][0].valid := true;
      bank.tag_sram[1][0].tag := 0;
      bank.tag_sram[1][0].dirty := no_ports();
      bank.lru[0] := 0;
    end;

    bank.queue_count := 0;
    bank.check.valid := false;
    bank.alu.valid := false;
    bank.result.valid := false;
    for h : half_t do
      bank.write[h].valid := false;
    end;
    bank.tag_write.valid := false;
    bank.sequencer.state := RUN;
    bank.host_count := 0;
    bank.returned.valid := false;
    bank.budget := REQUEST_BUDGET;
    bank.accepted := 0;
    bank.completed := 0;
  end;
end;

-- ---------------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------------

-- One firing is one clk_core cycle. Every register is computed from its value
-- before the edge, held in prior.
ruleset choice : choice_t do
ruleset host_ready : boolean do
rule "clock"
  (choice = CHOICE_COUNT |
   (bank.budget > 0 & bank.queue_count < QUEUE_DEPTH & bank.sequencer.state = RUN)) &
  (!host_ready | bank.host_count > 0)
==>
var
  prior       : machine_t;
  request     : request_t;
  row         : tag_row;
  line        : line_data;
  operand     : half_data;
  old         : value_t;
  hits        : 0..WAY_COUNT;
  hit_way     : way_t;
  victim_way  : way_t;
  needed      : 0..2;
  tag_busy    : boolean;
  data_busy   : array [half_t] of boolean;
  squash      : boolean;
  pass        : boolean;
  hold_check  : boolean;
  load_tag    : boolean;
  load_row    : tag_row;
  load_set    : set_t;
  load_write  : boolean;
  load_half   : half_t;
  load_data   : result_register;
  next_check  : check_stage;
  next_alu    : alu_stage;
  candidate   : 0..QUEUE_DEPTH;
  read_ready  : boolean;
  drained     : boolean;
begin
  prior := bank;
  tag_busy := false;
  for h : half_t do
    data_busy[h] := false;
  end;
  squash := false;
  pass := false;
  hold_check := false;
  load_tag := false;
  load_write := false;
  undefine load_row;
  undefine load_set;
  undefine load_half;
  undefine load_data;
  undefine next_check;
  next_check.valid := false;
  undefine next_alu;
  next_alu.valid := false;

  -- Host memory
  undefine bank.returned;
  bank.returned.valid := false;
  if host_ready then
    alias head : prior.host[0] do
      switch head.kind
      case HOST_WRITE:
        bank.memory[head.set][head.tag] := head.data;
      case HOST_FILL, HOST_GET:
        bank.returned.valid := true;
        bank.returned.kind := head.kind;
        bank.returned.set := head.set;
        bank.returned.tag := head.tag;
        bank.returned.data := prior.memory[head.set][head.tag];
        if head.kind = HOST_GET then
          bank.returned.expected := prior.host_expected[0];
        end;
      end;
    end;
    for i := 0 to HOST_DEPTH-2 do
      if i + 1 < prior.host_count then
        bank.host[i] := prior.host[i+1];
        bank.host_expected[i] := prior.host_expected[i+1];
      end;
    end;
    bank.host_count := prior.host_count - 1;
    undefine bank.host[bank.host_count];
    undefine bank.host_expected[bank.host_count];
  end;

  -- Read data from host memory
  if prior.returned.valid then
    alias arrived : prior.returned do
      switch arrived.kind
      case HOST_GET:
        if !both_halves_equal(arrived.data, arrived.expected) then
          error "get returned a block out of serial order";
        end;
        bank.completed := bank.completed + 1;

      case HOST_FILL:
        if prior.sequencer.state != MISS_WAIT then
          error "fill data while no miss is waiting";
        end;
        if arrived.set != prior.sequencer.request.set | arrived.tag != prior.sequencer.request.tag then
          error "fill data for another line";
        end;
        if !both_halves_equal(arrived.data, prior.serial[arrived.set][arrived.tag]) then
          error "fill brought a line out of serial order";
        end;
        victim_way := prior.sequencer.way;
        for h : half_t do
          if same_row(prior.write[h], arrived.set, victim_way) then
            error "fill under a pending write of the same row";
          end;
          bank.data_sram[h][arrived.set][victim_way] := arrived.data[h];
          data_busy[h] := true;
        end;
        if prior.tag_write.valid & prior.tag_write.set = arrived.set then
          error "fill under a pending tag write of the same set";
        end;
        bank.tag_sram[arrived.set][victim_way].valid := true;
        bank.tag_sram[arrived.set][victim_way].tag := arrived.tag;
        bank.tag_sram[arrived.set][victim_way].dirty := no_ports();
        tag_busy := true;
        bank.lru[arrived.set] := 1 - victim_way;

        -- Without replay the missing atomic completes here
        if NO_REPLAY then
          request := prior.sequencer.request;
          old := arrived.data[request.half][request.word];
          if old != prior.serial[request.set][request.tag][request.half][request.word] then
            error "atomic fetched a value out of serial order";
          end;
          bank.serial[request.set][request.tag][request.half][request.word] := (old + 1) % VALUE_COUNT;
          bank.data_sram[request.half][request.set][victim_way][request.word] := (old + 1) % VALUE_COUNT;
          bank.tag_sram[request.set][victim_way].dirty[request.port] := true;
          bank.written[request.set][request.tag][request.port] := true;
          bank.completed := bank.completed + 1;
        end;

        undefine bank.sequencer;
        bank.sequencer.state := RUN;
      end;
    end;
  end;

  -- Miss sequencer
  switch prior.sequencer.state
  case MISS_EVICT:
    alias victim : prior.sequencer.victim do
      request := prior.sequencer.request;
      victim_way := prior.sequencer.way;
      needed := 1;
      if victim.valid & any_port(victim.dirty) then
        needed := 2;
      end;
      if prior.host_count + needed <= HOST_DEPTH then
        if needed = 2 then
          cover "a miss evicts a dirty line" true;
          -- The victim is read from the SRAM. The LRU bit points away from
          -- the last hit, whose write is the only one that can be pending.
          for h : half_t do
            if same_row(prior.write[h], request.set, victim_way) then
              error "victim row has a pending write";
            end;
            line[h] := prior.data_sram[h][request.set][victim_way];
            data_busy[h] := true;
          end;
          if !both_halves_equal(line, prior.serial[request.set][victim.tag]) then
            error "evicted line out of serial order";
          end;
          push_host(HOST_WRITE, request.set, victim.tag, line, line);
          bank.written[request.set][victim.tag] := no_ports();
        end;
        push_host(HOST_FILL, request.set, request.tag, line, line);
        bank.sequencer.state := MISS_WAIT;
      end;
    end;

  case HIT_WRITE_BACK:
    alias hit : prior.sequencer.victim do
      request := prior.sequencer.request;
      needed := 1;
      if any_port(hit.dirty) & !GET_DROPS_DIRTY then
        needed := 2;
      end;
      if prior.host_count + needed <= HOST_DEPTH then
        if needed = 2 then
          cover "a get or put that hits writes back a dirty line" true;
          for h : half_t do
            if same_row(prior.write[h], request.set, prior.sequencer.way) then
              cover "a hit write-back takes a half from a write register" true;
              line[h] := prior.write[h].data;
            else
              line[h] := prior.data_sram[h][request.set][prior.sequencer.way];
              data_busy[h] := true;
            end;
          end;
          if !both_halves_equal(line, prior.sequencer.expected) then
            error "written-back line out of serial order";
          end;
          push_host(HOST_WRITE, request.set, request.tag, line, line);
        end;
        if request.op = BLOCK_GET then
          push_host(HOST_GET, request.set, request.tag, line, prior.sequencer.expected);
        else
          for h : half_t do
            for i : word_t do
              line[h][i] := PUT_VALUE;
            end;
          end;
          push_host(HOST_WRITE, request.set, request.tag, line, line);
          bank.completed := bank.completed + 1;
        end;
        undefine bank.sequencer;
        bank.sequencer.state := RUN;
      end;
    end;
  else
  end;

  -- ALU stage
  if prior.alu.valid then
    alias alu : prior.alu do
      operand := alu.operand;
      if prior.result.valid & prior.result.set = alu.request.set &
         prior.result.way = alu.way & prior.result.half = alu.request.half &
         !NO_RESULT_FORWARD then
        cover "an atomic takes its half from the result register" true;
        operand := prior.result.data;
      end;
      old := operand[alu.request.word];
      if old != alu.expected then
        error "atomic fetched a value out of serial order";
      end;
      operand[alu.request.word] := (old + 1) % VALUE_COUNT;
      load_write := true;
      load_half := alu.request.half;
      load_data.valid := true;
      load_data.set := alu.request.set;
      load_data.way := alu.way;
      load_data.half := alu.request.half;
      load_data.data := operand;
      bank.completed := bank.completed + 1;
    end;
  end;
  if load_write then
    bank.result := load_data;
  else
    undefine bank.result;
    bank.result.valid := false;
  end;

  -- Hit check and data read
  if prior.check.valid & prior.sequencer.state = RUN then
    request := prior.check.request;

    if prior.check.checked then
      hit_way := prior.check.way;
      if prior.write[request.half].valid & !same_row(prior.write[request.half], request.set, hit_way) then
        hold_check := true;
        next_check := prior.check;
      else
        next_alu.valid := true;
        next_alu.request := request;
        next_alu.way := hit_way;
        next_alu.expected := prior.check.expected;
        if same_row(prior.write[request.half], request.set, hit_way) then
          cover "an atomic takes its half from a write register" true;
          next_alu.operand := prior.write[request.half].data;
        else
          next_alu.operand := prior.data_sram[request.half][request.set][hit_way];
          data_busy[request.half] := true;
        end;
      end;

    else
      row := forwarded_row(prior, request.set, prior.check.tag_out);
      hits := 0;
      for v : way_t do
        if row[v].valid & row[v].tag = request.tag & (v = 0 | !HIT_CHECK_ONE_WAY) then
          hits := hits + 1;
          hit_way := v;
        end;
      end;
      if hits > 1 then
        error "lookup hit two ways";
      end;

      switch request.op
      case ATOMIC_ADD:
        if hits = 1 then
          pass := true;
          bank.lru[request.set] := 1 - hit_way;
          if !row[hit_way].dirty[request.port] then
            if row[hit_way].dirty[1 - request.port] & !prior.check.tag_out[hit_way].dirty[1 - request.port] then
              cover "R1: the other port's new dirty bit is forwarded to the next writer" true;
            end;
            row[hit_way].dirty[request.port] := true;
            load_tag := true;
            load_set := request.set;
            load_row := row;
          end;
          bank.written[request.set][request.tag][request.port] := true;
          old := prior.serial[request.set][request.tag][request.half][request.word];
          bank.serial[request.set][request.tag][request.half][request.word] := (old + 1) % VALUE_COUNT;

          -- A write pending to another row of the half costs one cycle
          if prior.write[request.half].valid & !same_row(prior.write[request.half], request.set, hit_way) then
            cover "a data read waits one cycle for a write to another row" true;
            hold_check := true;
          else
            next_alu.valid := true;
            next_alu.request := request;
            next_alu.way := hit_way;
            next_alu.expected := old;
            if same_row(prior.write[request.half], request.set, hit_way) then
              cover "an atomic takes its half from a write register" true;
          next_alu.operand := prior.write[request.half].data;
            else
              next_alu.operand := prior.data_sram[request.half][request.set][hit_way];
              data_busy[request.half] := true;
            end;
          end;
          if hold_check then
            next_check := prior.check;
            next_check.checked := true;
            next_check.way := hit_way;
            next_check.expected := old;
            undefine next_check.tag_out;
          end;
        else
          squash := !NO_REPLAY;
          pass := NO_REPLAY;
          if DROP_SQUASHED & prior.queue_count > 1 then
            bank.queue_count := prior.queue_count - 1;
            undefine bank.queue[bank.queue_count];
          end;
          bank.sequencer.state := MISS_EVICT;
          bank.sequencer.request := request;
          bank.sequencer.way := prior.lru[request.set];
          bank.sequencer.victim := row[prior.lru[request.set]];
        end;

      case BLOCK_GET, BLOCK_PUT:
        if hits = 1 & (prior.host_count = 0) != ROOM_CHECK_INVERTED then
          pass := true;
          squash := true;
          bank.sequencer.state := HIT_WRITE_BACK;
          bank.sequencer.request := request;
          bank.sequencer.way := hit_way;
          bank.sequencer.victim := row[hit_way];
          bank.sequencer.expected := prior.serial[request.set][request.tag];
          row[hit_way] := empty_entry();
          load_tag := true;
          load_set := request.set;
          load_row := row;
          bank.written[request.set][request.tag] := no_ports();
        elsif hits = 0 & prior.host_count < HOST_DEPTH then
          pass := true;
          if request.op = BLOCK_GET then
            push_host(HOST_GET, request.set, request.tag, line, prior.serial[request.set][request.tag]);
          else
            for h : half_t do
              for i : word_t do
                line[h][i] := PUT_VALUE;
              end;
            end;
            push_host(HOST_WRITE, request.set, request.tag, line, line);
            bank.completed := bank.completed + 1;
          end;
        else
          -- No room at the host port, so the request is replayed
          cover "a get or put is replayed for lack of host port room" true;
          squash := true;
        end;
        if pass & request.op = BLOCK_PUT then
          for h : half_t do
            for i : word_t do
              bank.serial[request.set][request.tag][h][i] := PUT_VALUE;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Input queue exit
  candidate := 0;
  if prior.check.valid & !prior.check.checked then
    candidate := 1;
    if pass then
      for i := 0 to QUEUE_DEPTH-2 do
        if i + 1 < prior.queue_count then
          bank.queue[i] := prior.queue[i+1];
        end;
      end;
      bank.queue_count := prior.queue_count - 1;
      undefine bank.queue[bank.queue_count];
    end;
  end;

  -- Tag read of the next request. The pending tag write goes to the SRAM
  -- first, at the cost of one cycle, when the read is to another set or the
  -- hit check may load the register with another set.
  read_ready := candidate < prior.queue_count & prior.sequencer.state = RUN;
  if read_ready & prior.tag_write.valid then
    request := prior.queue[candidate];
    if prior.tag_write.set != request.set |
       (prior.check.valid & !prior.check.checked &
        prior.check.request.set != prior.tag_write.set) then
      cover "a tag read waits one cycle for the tag write register" true;
      read_ready := false;
    end;
  end;

  if read_ready & squash & prior.check.valid & prior.queue[candidate].op = ATOMIC_ADD then
    request := prior.queue[candidate];
    if prior.check.request.set = request.set & prior.check.request.tag = request.tag then
      switch prior.check.request.op
      case ATOMIC_ADD:
        if prior.check.request.half = request.half & prior.check.request.word = request.word &
           bank.sequencer.state = MISS_EVICT then
          cover "R2: a fetch-add one cycle behind a miss to its word is squashed" true;
        end;
      case BLOCK_GET:
        if bank.sequencer.state = HIT_WRITE_BACK then
          cover "R2: an atomic one cycle behind a get that hits is squashed" true;
        end;
      else
      end;
    end;
  end;

  if read_ready & !squash & !hold_check &
     (bank.sequencer.state = RUN | NO_REPLAY) then
    request := prior.queue[candidate];
    next_check.valid := true;
    next_check.request := request;
    next_check.tag_out := prior.tag_sram[request.set];
    next_check.checked := false;
    undefine next_check.way;
    undefine next_check.expected;
    tag_busy := true;
  end;
  bank.check := next_check;
  if NO_REPLAY & !bank.check.valid & prior.check.valid & prior.sequencer.state != RUN then
    bank.check := prior.check;
  end;
  bank.alu := next_alu;

  -- Tag write register, written to the SRAM in a cycle without a tag read
  drained := false;
  if prior.tag_write.valid & !tag_busy then
    bank.tag_sram[prior.tag_write.set] := prior.tag_write.row;
    drained := true;
  end;
  if load_tag then
    if prior.tag_write.valid & !drained & prior.tag_write.set != load_set then
      error "tag write register overwritten while pending";
    end;
    bank.tag_write.valid := true;
    bank.tag_write.set := load_set;
    bank.tag_write.row := load_row;
  elsif drained then
    undefine bank.tag_write;
    bank.tag_write.valid := false;
  end;

  -- Data write registers, written to the SRAM in a cycle without a read
  for h : half_t do
    drained := false;
    if prior.write[h].valid & !data_busy[h] then
      bank.data_sram[h][prior.write[h].set][prior.write[h].way] := prior.write[h].data;
      drained := true;
    end;
    if load_write & load_half = h then
      if prior.write[h].valid & !drained &
         !same_row(prior.write[h], load_data.set, load_data.way) then
        error "write register overwritten while pending";
      end;
      bank.write[h].valid := true;
      bank.write[h].set := load_data.set;
      bank.write[h].way := load_data.way;
      bank.write[h].data := load_data.data;
    elsif drained then
      undefine bank.write[h];
      bank.write[h].valid := false;
    end;
  end;

  -- New request from the crossbar
  if choice != CHOICE_COUNT then
    bank.queue[bank.queue_count] := offered(choice);
    bank.queue_count := bank.queue_count + 1;
    bank.budget := prior.budget - 1;
    bank.accepted := prior.accepted + 1;
  end;
end;
end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function quiet() : boolean;
begin
  return bank.budget = 0 & bank.queue_count = 0 & !bank.check.valid &
         !bank.alu.valid & bank.sequencer.state = RUN & bank.host_count = 0 &
         !bank.returned.valid & !bank.tag_write.valid &
         forall h : half_t do !bank.write[h].valid end;
end;

function holds_twice(s : set_t) : boolean;
var row : tag_row;
begin
  row := current_row(bank, s);
  return row[0].valid & row[1].valid & row[0].tag = row[1].tag;
end;

function marked_dirty(s : set_t; t : tag_t; p : port_t) : boolean;
var row : tag_row;
begin
  row := current_row(bank, s);
  return exists v : way_t do row[v].valid & row[v].tag = t & row[v].dirty[p] end;
end;

invariant "no set holds a line twice"
  forall s : set_t do !holds_twice(s) end;

invariant "a port that wrote a cached line keeps its dirty bit"
  forall s : set_t do forall t : tag_t do forall p : port_t do
    bank.written[s][t][p] -> marked_dirty(s, t, p)
  end end end;

invariant "the final memory image equals the serial execution"
  quiet() ->
  forall s : set_t do forall t : tag_t do
    (exists v : way_t do
       bank.tag_sram[s][v].valid & bank.tag_sram[s][v].tag = t &
       forall h : half_t do forall i : word_t do
         bank.data_sram[h][s][v][i] = bank.serial[s][t][h][i]
       end end &
       (any_port(bank.tag_sram[s][v].dirty) |
        both_halves_equal(bank.memory[s][t], bank.serial[s][t]))
     end) |
    ((forall v : way_t do !(bank.tag_sram[s][v].valid & bank.tag_sram[s][v].tag = t) end) &
     both_halves_equal(bank.memory[s][t], bank.serial[s][t]))
  end end;

invariant "every accepted request completes once"
  bank.completed <= bank.accepted & (quiet() -> bank.completed = bank.accepted);

liveness "the bank drains"
  quiet();
