-- ---------------------------------------------------------------------------
-- rma_protocol.m : port, bank and host memory messages
-- ---------------------------------------------------------------------------

const
  PORT_COUNT     : 2;
  REQUEST_BUDGET : 3;
  MAX_IN_FLIGHT  : 2;
  INPUT_DEPTH    : 4;
  HOST_DEPTH     : 2;
  READ_DEPTH     : 2;
  RESPONSE_DEPTH : 4;
  VALUE_COUNT    : 4;

  -- Fault switches, all false for the plan as written
  EARLY_FLUSH_DONE     : false;
  SINGLE_DIRTY_BIT     : false;
  GET_SKIPS_WRITE_BACK : false;
  FLUSH_ONE_BANK       : false;
  PUT_KEEPS_LINE       : false;
  DOUBLE_FLUSH_DONE    : false;

  -- A second line, always cached, shows the open response order fault
  SECOND_LINE          : false;

type
  port_t           : 0..PORT_COUNT-1;
  value_t          : 0..VALUE_COUNT-1;
  budget_count_t   : 0..REQUEST_BUDGET;
  flight_count_t   : 0..MAX_IN_FLIGHT;
  input_count_t    : 0..INPUT_DEPTH;
  host_count_t     : 0..HOST_DEPTH;
  read_count_t     : 0..READ_DEPTH;
  response_count_t : 0..RESPONSE_DEPTH;
  port_mask        : array [port_t] of boolean;

  bank_t        : enum { DATA_BANK, FLAG_BANK };
  request_kind  : enum { ATOMIC_ADD, BLOCK_PUT, BLOCK_GET, FLUSH, FLAG_PUT, OTHER_ADD };
  response_kind : enum { ATOMIC_ACK, PUT_ACK, GET_DATA, FLUSH_DONE };
  host_kind     : enum { HOST_WRITE, HOST_READ };
  read_kind     : enum { READ_FILL, READ_GET };
  fence_state   : enum { FENCE_NONE, FENCE_WAIT, FENCE_FLUSH };
  walk_state    : enum { WALK_IDLE, WALK_PENDING, WALK_DRAIN };
  bank_state    : enum { BANK_IDLE, BANK_FILL };

  request_t : record
    kind : request_kind;
    port : port_t;
  end;

  response_t : record
    kind     : response_kind;
    request  : request_kind;
    bank     : bank_t;
    value    : value_t;
    expected : value_t;
  end;

  -- The effect and owed fields have no hardware. effect marks the ports whose
  -- atomics the data holds before host memory accepts it, and owed marks the
  -- ports whose fence has since issued its flag.
  host_entry : record
    kind   : host_kind;
    value  : value_t;
    effect : port_mask;
    owed   : port_mask;
  end;

  read_entry : record
    kind     : read_kind;
    port     : port_t;
    expected : value_t;
  end;

  stage_t : record
    valid  : boolean;
    bank   : bank_t;
    kind   : host_kind;
    port   : port_t;
    value  : value_t;
    effect : port_mask;
    owed   : port_mask;
  end;

  line_t : record
    valid  : boolean;
    value  : value_t;
    dirty  : port_mask;
    effect : port_mask;
    owed   : port_mask;
  end;

  port_record : record
    budget         : budget_count_t;
    in_flight      : flight_count_t;
    fence          : fence_state;
    flush_done     : array [bank_t] of boolean;
    egress         : array [0..MAX_IN_FLIGHT-1] of request_kind;
    egress_count   : flight_count_t;
    responses      : array [0..RESPONSE_DEPTH-1] of response_t;
    response_count : response_count_t;
  end;

var
  ports           : array [port_t] of port_record;

  -- Data bank
  data_input      : array [0..INPUT_DEPTH-1] of request_t;
  data_count      : input_count_t;
  line            : line_t;
  state           : bank_state;
  fill_port       : port_t;
  reads           : array [0..READ_DEPTH-1] of read_entry;
  read_count      : read_count_t;
  data_host       : array [0..HOST_DEPTH-1] of host_entry;
  data_host_count : host_count_t;
  data_walk       : array [port_t] of walk_state;
  data_drain      : array [port_t] of host_count_t;

  -- Flag bank, which holds no line
  flag_input      : array [0..INPUT_DEPTH-1] of request_t;
  flag_count      : input_count_t;
  flag_host       : array [0..HOST_DEPTH-1] of port_t;
  flag_host_count : host_count_t;
  flag_walk       : array [port_t] of walk_state;
  flag_drain      : array [port_t] of host_count_t;

  -- Host port register and host memory
  stage           : stage_t;
  memory          : value_t;
  returns         : array [0..READ_DEPTH-1] of value_t;
  return_count    : read_count_t;

  -- Serial value of the word in the data bank's order
  truth           : value_t;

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

procedure send_response(p : port_t; kind : response_kind; request : request_kind;
                        bank : bank_t; value : value_t; expected : value_t);
begin
  assert ports[p].response_count < RESPONSE_DEPTH "response queue overflow";
  alias slot : ports[p].responses[ports[p].response_count] do
    slot.kind := kind;
    slot.request := request;
    slot.bank := bank;
    slot.value := value;
    slot.expected := expected;
  end;
  ports[p].response_count := ports[p].response_count + 1;
end;

procedure push_data_input(kind : request_kind; p : port_t);
begin
  assert data_count < INPUT_DEPTH "data bank input overflow";
  data_input[data_count].kind := kind;
  data_input[data_count].port := p;
  data_count := data_count + 1;
end;

procedure push_flag_input(kind : request_kind; p : port_t);
begin
  assert flag_count < INPUT_DEPTH "flag bank input overflow";
  flag_input[flag_count].kind := kind;
  flag_input[flag_count].port := p;
  flag_count := flag_count + 1;
end;

procedure pop_data_input();
begin
  for i := 0 to INPUT_DEPTH-2 do
    if i + 1 < data_count then
      data_input[i] := data_input[i+1];
    end;
  end;
  data_count := data_count - 1;
  undefine data_input[data_count];
end;

procedure pop_flag_input();
begin
  for i := 0 to INPUT_DEPTH-2 do
    if i + 1 < flag_count then
      flag_input[i] := flag_input[i+1];
    end;
  end;
  flag_count := flag_count - 1;
  undefine flag_input[flag_count];
end;

procedure push_host(kind : host_kind; value : value_t; effect : port_mask; owed : port_mask);
begin
  assert data_host_count < HOST_DEPTH "host queue overflow";
  alias slot : data_host[data_host_count] do
    slot.kind := kind;
    if kind = HOST_WRITE then
      slot.value := value;
      slot.effect := effect;
      slot.owed := owed;
    end;
  end;
  data_host_count := data_host_count + 1;
end;

procedure push_read(kind : read_kind; p : port_t; expected : value_t);
begin
  assert read_count < READ_DEPTH "read queue overflow";
  if read_count > 0 & kind = READ_FILL then
    cover "a fill is read behind a get" true;
  end;
  reads[read_count].kind := kind;
  reads[read_count].port := p;
  if kind = READ_GET then
    reads[read_count].expected := expected;
  end;
  read_count := read_count + 1;
end;

-- Write-back with its ghost marks
procedure write_back_line();
begin
  push_host(HOST_WRITE, line.value, line.effect, line.owed);
  line.dirty := no_ports();
  line.effect := no_ports();
  line.owed := no_ports();
end;

procedure invalidate_line();
begin
  undefine line;
  line.valid := false;
end;

-- FLUSH_DONE goes out once every write queued before the walk ended is
-- accepted, so the drain count is the host queue length at the walk end.
procedure end_data_walk(p : port_t);
begin
  if EARLY_FLUSH_DONE | data_host_count = 0 then
    data_walk[p] := WALK_IDLE;
    undefine data_drain[p];
    send_response(p, FLUSH_DONE, FLUSH, DATA_BANK, 0, 0);
  else
    data_walk[p] := WALK_DRAIN;
    data_drain[p] := data_host_count;
    if DOUBLE_FLUSH_DONE then
      send_response(p, FLUSH_DONE, FLUSH, DATA_BANK, 0, 0);
    end;
  end;
end;

procedure end_flag_walk(p : port_t);
begin
  if EARLY_FLUSH_DONE | flag_host_count = 0 then
    flag_walk[p] := WALK_IDLE;
    undefine flag_drain[p];
    send_response(p, FLUSH_DONE, FLUSH, FLAG_BANK, 0, 0);
  else
    flag_walk[p] := WALK_DRAIN;
    flag_drain[p] := flag_host_count;
  end;
end;

procedure apply_atomic(p : port_t);
var old : value_t;
begin
  old := line.value;
  assert old = truth "atomic fetched a stale value";
  line.value := (old + 1) % VALUE_COUNT;
  truth := (truth + 1) % VALUE_COUNT;
  if SINGLE_DIRTY_BIT then
    line.dirty := no_ports();
  end;
  line.dirty[p] := true;
  line.effect[p] := true;
  send_response(p, ATOMIC_ACK, ATOMIC_ADD, DATA_BANK, old, old);
end;

function response_room(p : port_t) : boolean;
begin
  return ports[p].response_count < RESPONSE_DEPTH;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for p : port_t do
    ports[p].budget := REQUEST_BUDGET;
    ports[p].in_flight := 0;
    ports[p].fence := FENCE_NONE;
    for b : bank_t do
      ports[p].flush_done[b] := false;
    end;
    for i := 0 to RESPONSE_DEPTH-1 do
      undefine ports[p].responses[i];
    end;
    ports[p].response_count := 0;
    for i := 0 to MAX_IN_FLIGHT-1 do
      undefine ports[p].egress[i];
    end;
    ports[p].egress_count := 0;
    data_walk[p] := WALK_IDLE;
    undefine data_drain[p];
    flag_walk[p] := WALK_IDLE;
    undefine flag_drain[p];
  end;

  for i := 0 to INPUT_DEPTH-1 do
    undefine data_input[i];
    undefine flag_input[i];
  end;
  data_count := 0;
  flag_count := 0;

  invalidate_line();
  state := BANK_IDLE;
  undefine fill_port;

  for i := 0 to READ_DEPTH-1 do
    undefine reads[i];
    undefine returns[i];
  end;
  read_count := 0;
  return_count := 0;

  for i := 0 to HOST_DEPTH-1 do
    undefine data_host[i];
    undefine flag_host[i];
  end;
  data_host_count := 0;
  flag_host_count := 0;

  undefine stage;
  stage.valid := false;
  memory := 0;
  truth := 0;
end;

-- ---------------------------------------------------------------------------
-- Ports
-- ---------------------------------------------------------------------------

ruleset p : port_t do

  ruleset kind : request_kind do
    rule "port issues a request"
      kind != FLUSH & kind != FLAG_PUT &
      (kind != OTHER_ADD | SECOND_LINE) &
      ports[p].budget > 0 &
      ports[p].fence = FENCE_NONE &
      ports[p].in_flight < MAX_IN_FLIGHT &
      data_count < INPUT_DEPTH
    ==>
    begin
      push_data_input(kind, p);
      ports[p].budget := ports[p].budget - 1;
      ports[p].in_flight := ports[p].in_flight + 1;
      if kind != BLOCK_PUT then
        ports[p].egress[ports[p].egress_count] := kind;
        ports[p].egress_count := ports[p].egress_count + 1;
      end;
    end;
  end;

  rule "port takes a fenced flag put"
    ports[p].budget > 0 &
    ports[p].fence = FENCE_NONE
  ==>
  begin
    ports[p].budget := ports[p].budget - 1;
    ports[p].fence := FENCE_WAIT;
  end;

  rule "fence sends FLUSH to both banks"
    ports[p].fence = FENCE_WAIT &
    ports[p].in_flight = 0 &
    data_count < INPUT_DEPTH &
    flag_count < INPUT_DEPTH
  ==>
  begin
    push_data_input(FLUSH, p);
    if !FLUSH_ONE_BANK then
      push_flag_input(FLUSH, p);
    end;
    ports[p].fence := FENCE_FLUSH;
  end;

  -- The flag put is ordered behind the data from here on
  rule "fence issues the flag put"
    ports[p].fence = FENCE_FLUSH &
    ports[p].flush_done[DATA_BANK] &
    ports[p].flush_done[FLAG_BANK] &
    flag_count < INPUT_DEPTH
  ==>
  begin
    if line.valid then
      line.owed[p] := line.effect[p];
    end;
    for i := 0 to HOST_DEPTH-1 do
      if i < data_host_count & data_host[i].kind = HOST_WRITE then
        data_host[i].owed[p] := data_host[i].effect[p];
      end;
    end;
    if stage.valid & stage.bank = DATA_BANK & stage.kind = HOST_WRITE then
      stage.owed[p] := stage.effect[p];
    end;
    push_flag_input(FLAG_PUT, p);
    ports[p].in_flight := ports[p].in_flight + 1;
    ports[p].fence := FENCE_NONE;
    for b : bank_t do
      ports[p].flush_done[b] := false;
    end;
  end;

  rule "port takes a response"
    ports[p].response_count > 0
  ==>
  begin
    alias head : ports[p].responses[0] do
      -- Egress responses of one source to one bank leave in arrival order
      if head.kind = ATOMIC_ACK | head.kind = GET_DATA then
        if ports[p].egress_count = 0 then
          error "egress response with nothing in flight";
        end;
        if ports[p].egress[0] != head.request then
          error "responses of one source to one bank left out of order";
        end;
        for i := 0 to MAX_IN_FLIGHT-2 do
          if i + 1 < ports[p].egress_count then
            ports[p].egress[i] := ports[p].egress[i+1];
          end;
        end;
        ports[p].egress_count := ports[p].egress_count - 1;
        undefine ports[p].egress[ports[p].egress_count];
      end;

      switch head.kind
      case ATOMIC_ACK, PUT_ACK:
        if ports[p].in_flight = 0 then
          error "acknowledgement with nothing in flight";
        end;
        if head.kind = ATOMIC_ACK & head.value != head.expected then
          error "atomic returned a wrong old value";
        end;
        ports[p].in_flight := ports[p].in_flight - 1;
      case GET_DATA:
        if ports[p].in_flight = 0 then
          error "get data with nothing in flight";
        end;
        if head.value != head.expected then
          error "get returned a wrong value";
        end;
        ports[p].in_flight := ports[p].in_flight - 1;
      case FLUSH_DONE:
        if ports[p].fence != FENCE_FLUSH | ports[p].flush_done[head.bank] then
          error "FLUSH_DONE without a FLUSH";
        end;
        ports[p].flush_done[head.bank] := true;
      end;
    end;
    for i := 0 to RESPONSE_DEPTH-2 do
      if i + 1 < ports[p].response_count then
        ports[p].responses[i] := ports[p].responses[i+1];
      end;
    end;
    ports[p].response_count := ports[p].response_count - 1;
    undefine ports[p].responses[ports[p].response_count];
  end;

end;

-- ---------------------------------------------------------------------------
-- Data bank
-- ---------------------------------------------------------------------------

rule "data bank takes a request"
  data_count > 0 &
  state = BANK_IDLE &
  response_room(data_input[0].port)
==>
var p : port_t;
begin
  p := data_input[0].port;
  switch data_input[0].kind
  case ATOMIC_ADD:
    if line.valid then
      apply_atomic(p);
      pop_data_input();
    elsif data_host_count < HOST_DEPTH & read_count < READ_DEPTH then
      push_host(HOST_READ, 0, no_ports(), no_ports());
      push_read(READ_FILL, p, 0);
      state := BANK_FILL;
      fill_port := p;
      pop_data_input();
    end;

  -- A put or get that hits writes the line back and invalidates it
  case BLOCK_PUT:
    if data_host_count + 2 <= HOST_DEPTH then
      if line.valid & !PUT_KEEPS_LINE then
        if any_port(line.dirty) then
          write_back_line();
        end;
        invalidate_line();
      end;
      push_host(HOST_WRITE, 2 + p, no_ports(), no_ports());
      truth := 2 + p;
      send_response(p, PUT_ACK, BLOCK_PUT, DATA_BANK, 0, 0);
      pop_data_input();
    end;

  case BLOCK_GET:
    if data_host_count + 2 <= HOST_DEPTH & read_count < READ_DEPTH then
      if line.valid then
        if any_port(line.dirty) & !GET_SKIPS_WRITE_BACK then
          write_back_line();
        end;
        invalidate_line();
      end;
      push_host(HOST_READ, 0, no_ports(), no_ports());
      push_read(READ_GET, p, truth);
      pop_data_input();
    end;

  case OTHER_ADD:
    send_response(p, ATOMIC_ACK, OTHER_ADD, DATA_BANK, 0, 0);
    pop_data_input();

  case FLUSH:
    if data_walk[p] != WALK_IDLE then
      error "second FLUSH from one port";
    end;
    data_walk[p] := WALK_PENDING;
    pop_data_input();

  else
    error "unexpected request at the data bank";
  end;
end;

-- The walk reaches the line at any point after the FLUSH was taken
ruleset p : port_t do
  rule "data bank walk passes the line"
    data_walk[p] = WALK_PENDING &
    state = BANK_IDLE &
    data_host_count < HOST_DEPTH &
    response_room(p)
  ==>
  begin
    if line.valid & line.dirty[p] then
      write_back_line();
      cover "a walk writes back the fencing port's line" true;
    elsif exists i : 0..HOST_DEPTH-1 do
            i < data_host_count & data_host[i].kind = HOST_WRITE & data_host[i].effect[p]
          end then
      cover "R5: an empty walk waits for a write-back queued before it" true;
    end;
    if data_walk[1 - p] != WALK_IDLE then
      cover "both ports flush at once" true;
    end;
    end_data_walk(p);
  end;
end;

rule "data bank evicts the line"
  line.valid &
  state = BANK_IDLE &
  data_host_count < HOST_DEPTH
==>
begin
  if exists p : port_t do data_walk[p] = WALK_PENDING & line.dirty[p] end then
    cover "a dirty line is evicted between a FLUSH and its walk" true;
  end;
  if any_port(line.dirty) then
    write_back_line();
  end;
  invalidate_line();
end;

-- Reads return in order, so the bank matches each return to its oldest read
rule "data bank takes read data"
  return_count > 0
==>
var data : value_t;
begin
  data := returns[0];
  for i := 0 to READ_DEPTH-2 do
    if i + 1 < return_count then
      returns[i] := returns[i+1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];

  if read_count = 0 then
    error "read data with no read outstanding";
  end;

  switch reads[0].kind
  case READ_FILL:
    if state != BANK_FILL then
      error "fill data while not filling";
    end;
    if line.valid then
      error "fill over a valid line";
    end;
    line.valid := true;
    line.value := data;
    line.dirty := no_ports();
    line.effect := no_ports();
    line.owed := no_ports();
    apply_atomic(fill_port);
    state := BANK_IDLE;
    undefine fill_port;
  case READ_GET:
    send_response(reads[0].port, GET_DATA, BLOCK_GET, DATA_BANK, data, reads[0].expected);
  end;

  for i := 0 to READ_DEPTH-2 do
    if i + 1 < read_count then
      reads[i] := reads[i+1];
    end;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
end;

-- ---------------------------------------------------------------------------
-- Flag bank
-- ---------------------------------------------------------------------------

rule "flag bank takes a request"
  flag_count > 0 &
  response_room(flag_input[0].port)
==>
var p : port_t;
begin
  p := flag_input[0].port;
  switch flag_input[0].kind
  case FLUSH:
    if flag_walk[p] != WALK_IDLE then
      error "second FLUSH from one port";
    end;
    end_flag_walk(p);
    pop_flag_input();
  case FLAG_PUT:
    if flag_host_count < HOST_DEPTH then
      flag_host[flag_host_count] := p;
      flag_host_count := flag_host_count + 1;
      send_response(p, PUT_ACK, FLAG_PUT, FLAG_BANK, 0, 0);
      pop_flag_input();
    end;
  else
    error "unexpected request at the flag bank";
  end;
end;

-- ---------------------------------------------------------------------------
-- Host port and memory
-- ---------------------------------------------------------------------------

-- The bank counts a write as accepted when the host port takes it, which is
-- safe only because one register holds every bank's request up to the pins.
rule "host port takes from the data bank"
  data_host_count > 0 &
  !stage.valid &
  forall p : port_t do data_walk[p] != WALK_DRAIN | response_room(p) end
==>
begin
  stage.valid := true;
  stage.bank := DATA_BANK;
  stage.kind := data_host[0].kind;
  if stage.kind = HOST_WRITE then
    stage.value := data_host[0].value;
    stage.effect := data_host[0].effect;
    stage.owed := data_host[0].owed;
  end;

  for i := 0 to HOST_DEPTH-2 do
    if i + 1 < data_host_count then
      data_host[i] := data_host[i+1];
    end;
  end;
  data_host_count := data_host_count - 1;
  undefine data_host[data_host_count];

  for p : port_t do
    if data_walk[p] = WALK_DRAIN then
      data_drain[p] := data_drain[p] - 1;
      if data_drain[p] = 0 then
        data_walk[p] := WALK_IDLE;
        undefine data_drain[p];
        send_response(p, FLUSH_DONE, FLUSH, DATA_BANK, 0, 0);
      end;
    end;
  end;
end;

rule "host port takes from the flag bank"
  flag_host_count > 0 &
  !stage.valid &
  forall p : port_t do flag_walk[p] != WALK_DRAIN | response_room(p) end
==>
begin
  stage.valid := true;
  stage.bank := FLAG_BANK;
  stage.kind := HOST_WRITE;
  stage.port := flag_host[0];

  for i := 0 to HOST_DEPTH-2 do
    if i + 1 < flag_host_count then
      flag_host[i] := flag_host[i+1];
    end;
  end;
  flag_host_count := flag_host_count - 1;
  undefine flag_host[flag_host_count];

  for q : port_t do
    if flag_walk[q] = WALK_DRAIN then
      flag_drain[q] := flag_drain[q] - 1;
      if flag_drain[q] = 0 then
        flag_walk[q] := WALK_IDLE;
        undefine flag_drain[q];
        send_response(q, FLUSH_DONE, FLUSH, FLAG_BANK, 0, 0);
      end;
    end;
  end;
end;

rule "host memory accepts"
  stage.valid &
  (stage.kind = HOST_WRITE | return_count < READ_DEPTH)
==>
var p : port_t;
begin
  if stage.bank = FLAG_BANK then
    p := stage.port;
    if line.valid & line.owed[p] then
      error "flag reached host memory before the data it orders";
    end;
    for i := 0 to HOST_DEPTH-1 do
      if i < data_host_count & data_host[i].kind = HOST_WRITE & data_host[i].owed[p] then
        error "flag reached host memory before the data it orders";
      end;
    end;
  elsif stage.kind = HOST_WRITE then
    memory := stage.value;
  else
    returns[return_count] := memory;
    return_count := return_count + 1;
  end;
  undefine stage;
  stage.valid := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Value host memory will hold once every queued write is accepted
function memory_image() : value_t;
var image : value_t;
begin
  image := memory;
  if stage.valid & stage.bank = DATA_BANK & stage.kind = HOST_WRITE then
    image := stage.value;
  end;
  for i := 0 to HOST_DEPTH-1 do
    if i < data_host_count & data_host[i].kind = HOST_WRITE then
      image := data_host[i].value;
    end;
  end;
  return image;
end;

invariant "a port's unwritten atomic keeps its dirty bit"
  forall p : port_t do
    line.valid -> (line.effect[p] -> line.dirty[p])
  end;

invariant "the cached line holds the serial value"
  line.valid -> line.value = truth;

invariant "a clean or absent line leaves the serial value in memory"
  (!line.valid | !any_port(line.dirty)) -> memory_image() = truth;

liveness "every request completes"
  data_count = 0 & flag_count = 0 & state = BANK_IDLE &
  data_host_count = 0 & flag_host_count = 0 & read_count = 0 & !stage.valid &
  forall p : port_t do
    ports[p].budget = 0 & ports[p].in_flight = 0 &
    ports[p].fence = FENCE_NONE & ports[p].response_count = 0 &
    data_walk[p] = WALK_IDLE & flag_walk[p] = WALK_IDLE
  end;
