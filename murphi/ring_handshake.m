-- Seed and shard-enable handshake

const
  -- Take a ring edge only after the core has followed the request, which
  -- stands for the 10:1 clock ratio (the core answers within about 3 ns).
  RATIO_ABSTRACTION : true;

  -- Take only a transfer whose request the core saw rise after its reset.
  WAIT_FOR_IDLE : true;

  -- Raise a request only after the synchronized acknowledge was low at two
  -- ring edges in a row.
  ACK_LOW_TWICE : true;

type
  Value : 0..1;

  Config : record
    seed    : Value;
    enables : Value;
  end;

  Write : enum { NO_WRITE, WRITE_SEED, WRITE_ENABLES };

  Tag : 0..3;

var
  -- ring domain
  ring_pin        : boolean;
  ring_reset_meta : boolean;
  ring_reset      : boolean;
  registers       : Config;
  holding         : Config;
  request         : boolean;
  ack_meta        : boolean;
  ack_sync        : boolean;
  ack_last        : boolean;
  next_tag        : Tag;
  request_tag     : Tag;
  ack_meta_tag    : Tag;
  ack_sync_tag    : Tag;

  -- core domain
  core_pin        : boolean;
  core_reset_meta : boolean;
  core_reset      : boolean;
  request_meta    : boolean;
  request_sync    : boolean;
  acknowledge     : boolean;
  filled          : 0..2;
  armed           : boolean;
  taken           : boolean;
  captured        : Config;
  meta_tag        : Tag;
  sync_tag        : Tag;
  acknowledge_tag : Tag;

  -- environment and checks
  quiet           : boolean;
  holding_fresh   : boolean;
  taken_fresh     : boolean;
  kept            : Config;

-- Reset values
function ResetConfig() : Config;
var
  value : Config;
begin
  value.seed := 0;
  value.enables := 0;
  return value;
end;

-- Core has followed the request
function CoreSettled() : boolean;
var
  target : boolean;
begin
  target := request & !core_reset;
  return request_meta = target & request_sync = target
         & acknowledge = (request_sync & !core_reset);
end;

function RingMayStep() : boolean;
begin
  return !RATIO_ABSTRACTION | CoreSettled();
end;

-- Capture pending at the next core edge
function CoreTakes() : boolean;
begin
  return !core_reset & request_sync & !acknowledge & !taken
         & (armed | !WAIT_FOR_IDLE);
end;

-- One ring clock edge
procedure RingEdge(ack_in : boolean; ack_in_tag : Tag; write : Write;
                   value : Value);
var
  old_request  : boolean;
  old_ack_sync : boolean;
  old_regs     : Config;
begin
  old_request := request;
  old_ack_sync := ack_sync;
  old_regs := registers;

  if ring_reset then
    request := false;
    ack_meta := false;
    ack_sync := false;
    ack_last := false;
    registers := ResetConfig();
    request_tag := 0;
    ack_meta_tag := 0;
    ack_sync_tag := 0;
  else
    -- drop the request on its acknowledge
    if old_request & old_ack_sync then
      assert ack_sync_tag = request_tag "ring took a stale acknowledge";
      request := false;
      request_tag := 0;
    end;

    -- raise the next request
    if !old_request & !old_ack_sync & (!ack_last | !ACK_LOW_TWICE) then
      request := true;
      request_tag := next_tag;
      next_tag := (next_tag + 1) % 4;
    end;

    ack_last := old_ack_sync;
    ack_sync := ack_meta;
    ack_sync_tag := ack_meta ? ack_meta_tag : 0;
    ack_meta := ack_in;
    ack_meta_tag := ack_in ? ack_in_tag : 0;

    -- execute a register write frame
    switch write
      case WRITE_SEED:    registers.seed := value;
      case WRITE_ENABLES: registers.enables := value;
      case NO_WRITE:
    end;
  end;

  -- load the holding register, which has no reset
  if !old_request & !old_ack_sync then
    holding := old_regs;
    holding_fresh := true;
  end;
  if registers != old_regs & registers = holding then
    holding_fresh := true;
  end;

  ring_reset := ring_reset_meta;
  ring_reset_meta := !ring_pin;
end;

-- One core clock edge, with the value that the capture flops see
procedure CoreEdge(request_in : boolean; request_in_tag : Tag; seen : Config);
var
  old_sync : boolean;
begin
  old_sync := request_sync;

  if core_reset then
    request_meta := false;
    request_sync := false;
    acknowledge := false;
    meta_tag := 0;
    sync_tag := 0;
    acknowledge_tag := 0;
    filled := 0;
    armed := false;
    taken := false;
    undefine captured;
    undefine kept;
    taken_fresh := false;
  else
    -- check the request against the phase
    assert !(old_sync & !acknowledge & !request_meta)
      "request withdrawn before it was acknowledged";
    assert !(!old_sync & acknowledge & request_meta)
      "request rose again before the acknowledge fell";

    -- take the first transfer
    if CoreTakes() then
      captured := seen;
      kept := seen;
      taken := true;
      taken_fresh := holding_fresh;
    end;

    -- arm on a low request that the synchronizer really sampled, since its
    -- reset value is low too
    acknowledge := old_sync;
    acknowledge_tag := old_sync ? sync_tag : 0;
    armed := armed | (filled = 2 & !old_sync);
    if filled < 2 then
      filled := filled + 1;
    end;
    request_sync := request_meta;
    sync_tag := request_meta ? meta_tag : 0;
    request_meta := request_in;
    meta_tag := request_in ? request_in_tag : 0;
  end;

  core_reset := core_reset_meta;
  core_reset_meta := !core_pin;
end;

-- Power-up with both resets applied
ruleset seed : Value; enables : Value do
  startstate "power-up"
    ring_pin := false;
    ring_reset_meta := true;
    ring_reset := true;
    registers := ResetConfig();
    holding.seed := seed;
    holding.enables := enables;
    request := false;
    ack_meta := false;
    ack_sync := false;
    ack_last := false;
    next_tag := 0;
    request_tag := 0;
    ack_meta_tag := 0;
    ack_sync_tag := 0;

    core_pin := false;
    core_reset_meta := true;
    core_reset := true;
    request_meta := false;
    request_sync := false;
    acknowledge := false;
    filled := 0;
    armed := false;
    taken := false;
    undefine captured;
    undefine kept;
    meta_tag := 0;
    sync_tag := 0;
    acknowledge_tag := 0;

    quiet := false;
    holding_fresh := holding = registers;
    taken_fresh := false;
  end;
end;

-- Core clock
rule "core edge"
  true
==>
begin
  CoreEdge(request, request_tag, holding);
end;

-- Ring clock, with an optional register write
ruleset write : Write; value : Value do
  rule "ring edge"
    RingMayStep()
    & (write = NO_WRITE | (!quiet & !ring_reset))
    & (write != NO_WRITE | value = 0)
  ==>
  begin
    RingEdge(acknowledge, acknowledge_tag, write, value);
  end;
end;

-- Core capture on the same instant as a ring edge. Each field can settle
-- to its old or its new value.
ruleset seed_new : boolean; enables_new : boolean do
  rule "core capture with ring edge"
    RingMayStep() & CoreTakes()
  ==>
  var
    before      : Config;
    seen        : Config;
    old_request : boolean;
    old_tag     : Tag;
  begin
    before := holding;
    old_request := request;
    old_tag := request_tag;
    RingEdge(acknowledge, acknowledge_tag, NO_WRITE, 0);
    seen.seed := seed_new ? holding.seed : before.seed;
    seen.enables := enables_new ? holding.enables : before.enables;
    assert seen = before | seen = holding "core took a mix of two loads";
    CoreEdge(old_request, old_tag, seen);
  end;
end;

-- Reset pins
rule "core reset asserted"
  core_pin & !quiet
==>
begin
  core_pin := false;
  holding_fresh := holding = registers;
end;

-- The pin is held low until the reset has reached the core flops.
rule "core reset released"
  !core_pin & core_reset & !quiet
==>
begin
  core_pin := true;
end;

rule "ring reset asserted"
  ring_pin & !quiet
==>
begin
  ring_pin := false;
end;

rule "ring reset released"
  !ring_pin & !quiet
==>
begin
  ring_pin := true;
end;

-- Stop resets and writes from here on
rule "environment quiet"
  core_pin & ring_pin & !quiet
==>
begin
  quiet := true;
end;

invariant "core runs on a value no older than its reset"
  core_pin & !core_reset & taken -> taken_fresh;

invariant "captured values never change while the core runs"
  taken -> captured = kept;

liveness "core starts once both resets stay released"
  !quiet | taken;
