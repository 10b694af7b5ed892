-- Clock-domain transfers between the ring domain and the core, from power-up
--
-- Both instances of cdc_handshake: SEED and SHARD_EN from the ring domain to
-- the core (the configuration transfer, which core_start takes after its
-- sweep), and the counter snapshot from the core to the ring node. Each
-- domain has its reset pin, its reset synchronizer without asynchronous
-- clear, and a clock that can stay stopped for any time. Every flop starts
-- at any value, and both pins start low. See murphi/README.rst.
--
-- Values are not modeled. Each holding and capture register carries where
-- its content was loaded (Provenance), which the checks read.

const
  -- The reset mend. All false is the design of 6a57ba2.
  -- The core captures a configuration transfer only while its two-flop
  -- sample of ring_rst_n is high.
  CORE_SAMPLES_RING_RESET : true;
  -- The ring node captures a counter snapshot only while its two-flop
  -- sample of rst_n is high.
  RING_SAMPLES_CORE_RESET : true;
  -- STATUS bit 0 is the synchronized run bit ANDed with that sample.
  RUNNING_GATED : true;
  -- The counter transfer's reset leaves the ring node's request
  -- synchronizer and acknowledge at 1 (at 0 before the mend).
  COUNTER_RESET_HIGH : true;
  -- The configuration transfer's reset leaves the core's at 1. The design
  -- keeps them at 0, since the core takes only the first transfer after
  -- its sweep and a core reset then leaves the ring's repeat as it was.
  CONFIG_RESET_HIGH : false;

  -- Clock edges that a reset pin is held low for, with its clock running,
  -- before it may rise. Three for ring_rst_n is what the mend relies on
  -- (the two synchronizer flops and one for the registers); 0 drops the
  -- minimum. Four for rst_n is in the specification.
  RING_RESET_EDGES : 3;
  CORE_RESET_EDGES : 4;

  -- The 10:1 clock ratio: once the core reset has reached its registers, a
  -- ring edge comes only after the core has followed the ring's request and
  -- acknowledge, and once the ring reset has, the core's sweep ends only
  -- after the ring node has followed the core's request (256 core cycles
  -- are 25 ring cycles). Samples of a reset pin may lag. When false, either
  -- clock can stop at any time.
  RATIO_ABSTRACTION : true;

  -- Raise a request only after the synchronized acknowledge was low at two
  -- source edges in a row (acknowledge_seen).
  ACK_LOW_TWICE : true;

  -- Phase checks of the configuration transfer at the core, and the tag
  -- checks of both sources.
  PHASE_CHECKS : true;

  -- A capture must not fall on the instant at which its holding register
  -- loads. When false, such a capture takes the old or the new load whole.
  MIX_CHECK : true;

  -- Core edges out of the core reset before the sweep can end, at any
  -- later edge (it lasts 256).
  SWEEP_EDGES : 4;

type
  -- Where the content of a holding or capture register was loaded
  Provenance : record
    -- at a source edge after the destination's last reset edge
    fresh : boolean;
    -- at a source edge out of reset after the source's reset had reached its
    -- registers (the ring registers then hold their reset value or a
    -- written one)
    legit : boolean;
  end;

  -- Which request a copy of a request or acknowledge belongs to: the
  -- source's current request, an older one, or none. An acknowledge that a
  -- destination reset or power-up state raised belongs to none and is
  -- taken for any request; a low signal also has none.
  Tag : enum { NONE, CURRENT, OLDER };

  -- Source side of a transfer
  Source : record
    request      : boolean;
    ack_meta     : boolean;
    ack_meta_tag : Tag;
    ack_sync     : boolean;
    ack_sync_tag : Tag;
    ack_seen     : boolean;
    hold         : Provenance;
  end;

  -- Destination side of a transfer
  Destination : record
    request_meta  : boolean;
    meta_tag      : Tag;
    request_sync  : boolean;
    sync_tag      : Tag;
    acknowledge   : boolean;
    ack_tag       : Tag;
    released_meta : boolean;
    released      : boolean;
    valid         : boolean;
    data          : Provenance;
  end;

var
  -- ring domain
  ring_pin        : boolean;
  ring_low_edges  : 0..RING_RESET_EDGES;
  ring_reset_meta : boolean;
  ring_reset      : boolean;
  ring_x          : boolean;  -- no edge has reset the ring registers yet
  config_src      : Source;
  counter_dst     : Destination;
  running_meta    : boolean;
  running_sync    : boolean;
  snapshot_seen   : boolean;

  -- core domain
  core_pin        : boolean;
  core_low_edges  : 0..CORE_RESET_EDGES;
  core_reset_meta : boolean;
  core_reset      : boolean;
  core_x          : boolean;  -- no edge has reset the core registers yet
  config_dst      : Destination;
  sweep           : 0..SWEEP_EDGES + 1;  -- SWEEP_EDGES + 1 is swept
  run             : boolean;
  started         : Provenance;
  counter_src     : Source;

  -- environment and checks
  quiet           : boolean;
  kept            : Provenance;
  core_started    : boolean;

function Unloaded() : Provenance;
var
  value : Provenance;
begin
  value.fresh := false;
  value.legit := false;
  return value;
end;

procedure ClearSource(var s : Source);
begin
  s.request := false;
  s.ack_meta := false;
  s.ack_meta_tag := NONE;
  s.ack_sync := false;
  s.ack_sync_tag := NONE;
  s.ack_seen := false;
end;

procedure ClearDestination(var d : Destination; high : boolean);
begin
  d.request_meta := high;
  d.meta_tag := NONE;
  d.request_sync := high;
  d.sync_tag := NONE;
  d.acknowledge := high;
  d.ack_tag := NONE;
  d.released_meta := false;
  d.released := false;
  d.valid := false;
  d.data := Unloaded();
end;

function Older(tag : Tag) : Tag;
begin
  return tag = CURRENT ? OLDER : tag;
end;

-- Load condition of a source
function Loads(s : Source; rst : boolean; enable : boolean) : boolean;
begin
  return enable & !rst & !s.request & !s.ack_sync
         & !(ACK_LOW_TWICE & s.ack_seen);
end;

-- One source edge, with the partner destination for the tags. The caller
-- loads the holding register when loaded.
procedure SourceEdge(var s : Source; var d : Destination; var loaded : boolean;
                     rst : boolean; enable : boolean; ack_in : boolean;
                     ack_in_tag : Tag; ring_side : boolean);
begin
  loaded := Loads(s, rst, enable);
  if rst then
    ClearSource(s);
  else
    -- drop the request on its acknowledge
    if s.request & s.ack_sync then
      if PHASE_CHECKS then
        if ring_side then
          assert s.ack_sync_tag != OLDER "ring took a stale acknowledge";
        else
          assert s.ack_sync_tag != OLDER "core took a stale acknowledge";
        end;
      end;
      s.request := false;
    end;
    -- raise a new request: every copy of the last one is now older
    if loaded then
      s.request := true;
      s.ack_meta_tag := Older(s.ack_meta_tag);
      s.ack_sync_tag := Older(s.ack_sync_tag);
      d.meta_tag := Older(d.meta_tag);
      d.sync_tag := Older(d.sync_tag);
      d.ack_tag := Older(d.ack_tag);
    end;
    s.ack_seen := ACK_LOW_TWICE & s.ack_sync;
    s.ack_sync := s.ack_meta;
    s.ack_sync_tag := s.ack_meta_tag;
    s.ack_meta := ack_in;
    if !ack_in then
      s.ack_meta_tag := NONE;
    elsif loaded then
      s.ack_meta_tag := Older(ack_in_tag);
    else
      s.ack_meta_tag := ack_in_tag;
    end;
  end;
end;

-- One destination edge. The caller takes the data when captured.
procedure DestinationEdge(var d : Destination; var captured : boolean;
                          rst : boolean; request_in : boolean;
                          pin_in : boolean; sample_pin : boolean;
                          core_side : boolean; high : boolean);
begin
  captured := !rst & d.request_sync & !d.acknowledge
              & (d.released | !sample_pin);
  if rst then
    ClearDestination(d, high);
  else
    -- check the request against the phase
    if PHASE_CHECKS & core_side then
      assert !(d.request_sync & !d.acknowledge & !d.request_meta)
        "request withdrawn before it was acknowledged";
      assert !(!d.request_sync & d.acknowledge & d.request_meta)
        "request rose again before the acknowledge fell";
    end;
    d.valid := captured;
    d.acknowledge := d.request_sync;
    d.ack_tag := d.sync_tag;
    d.request_sync := d.request_meta;
    d.sync_tag := d.meta_tag;
    d.request_meta := request_in;
    d.meta_tag := request_in ? CURRENT : NONE;
    if sample_pin then
      d.released := d.released_meta;
      d.released_meta := pin_in;
    end;
  end;
  -- the data is read only with valid, so drop what it held
  if !d.valid then
    d.data := Unloaded();
  end;
end;

-- Destination has followed the request: another edge changes none of its
-- handshake flops (the sample of the source's reset pin may lag)
function DestinationSettled(d : Destination; rst : boolean;
                            request_in : boolean; high : boolean) : boolean;
begin
  if rst then
    return d.request_meta = high & d.meta_tag = NONE
           & d.request_sync = high & d.sync_tag = NONE
           & d.acknowledge = high & d.ack_tag = NONE & !d.valid;
  else
    return d.request_meta = request_in
           & d.meta_tag = (request_in ? CURRENT : NONE)
           & d.request_sync = d.request_meta & d.sync_tag = d.meta_tag
           & d.acknowledge = d.request_sync & d.ack_tag = d.sync_tag
           & !d.valid;
  end;
end;

-- Source has followed the acknowledge and raised what it raises
function SourceSettled(s : Source; rst : boolean; enable : boolean;
                       ack_in : boolean; ack_in_tag : Tag) : boolean;
begin
  if rst then
    return !s.request & !s.ack_meta & !s.ack_sync & !s.ack_seen;
  else
    return s.ack_meta = ack_in & s.ack_meta_tag = (ack_in ? ack_in_tag : NONE)
           & s.ack_sync = s.ack_meta & s.ack_sync_tag = s.ack_meta_tag
           & s.ack_seen = (ACK_LOW_TWICE & s.ack_sync)
           & !(s.request & s.ack_sync) & !Loads(s, rst, enable);
  end;
end;

function Swept() : boolean;
begin
  return sweep = SWEEP_EDGES + 1;
end;

-- The core has followed the ring's outputs and raised what it raises
-- (ratio abstraction)
function CoreSettled() : boolean;
begin
  return DestinationSettled(config_dst, core_reset, config_src.request, CONFIG_RESET_HIGH)
         & SourceSettled(counter_src, core_reset, Swept(),
                         counter_dst.acknowledge, counter_dst.ack_tag);
end;

-- The ring node has followed the core's counter transfer
function RingSettled() : boolean;
begin
  return DestinationSettled(counter_dst, ring_reset, counter_src.request, COUNTER_RESET_HIGH);
end;

function RingMayStep() : boolean;
begin
  return !RATIO_ABSTRACTION | core_x | CoreSettled();
end;

function SweepMayEnd() : boolean;
begin
  return !core_reset & sweep = SWEEP_EDGES
         & (!RATIO_ABSTRACTION | ring_x | RingSettled());
end;

-- One ring clock edge, with the core's outputs as the ring samples them
procedure RingEdge(ack_in : boolean; ack_in_tag : Tag; request_in : boolean;
                   snapshot : Provenance; run_in : boolean;
                   var loaded : boolean; var captured : boolean);
var
  old_valid : boolean;
begin
  old_valid := counter_dst.valid;
  if ring_reset then
    ring_x := false;
  end;

  -- configuration transfer, source side, loading between transfers
  SourceEdge(config_src, config_dst, loaded, ring_reset, true, ack_in,
             ack_in_tag, true);
  if loaded then
    config_src.hold.fresh := true;
    config_src.hold.legit := true;
  end;

  -- counter transfer, destination side
  DestinationEdge(counter_dst, captured, ring_reset, request_in, core_pin,
                  RING_SAMPLES_CORE_RESET, false, COUNTER_RESET_HIGH);
  if captured then
    counter_dst.data := snapshot;
  end;

  if ring_reset then
    running_meta := false;
    running_sync := false;
    snapshot_seen := false;
    -- the core's holding register was loaded before this reset edge
    counter_src.hold.fresh := false;
  else
    snapshot_seen := snapshot_seen | old_valid;
    running_sync := running_meta;
    running_meta := run_in;
  end;

  ring_reset := ring_reset_meta;
  ring_reset_meta := !ring_pin;
  if !ring_pin & ring_low_edges < RING_RESET_EDGES then
    ring_low_edges := ring_low_edges + 1;
  end;
end;

-- One core clock edge, with the ring's outputs as the core samples them
procedure CoreEdge(request_in : boolean; hold_in : Provenance;
                   ack_in : boolean; ack_in_tag : Tag; end_sweep : boolean;
                   var loaded : boolean; var captured : boolean);
var
  start    : boolean;
  old_data : Provenance;
begin
  if core_reset then
    core_x := false;
  end;
  old_data := config_dst.data;
  start := !core_reset & Swept() & config_dst.valid & !run;

  -- configuration transfer, destination side
  DestinationEdge(config_dst, captured, core_reset, request_in, ring_pin,
                  CORE_SAMPLES_RING_RESET, true, CONFIG_RESET_HIGH);
  if captured then
    config_dst.data := hold_in;
  end;

  -- counter transfer, source side, idle until the sweep ends
  SourceEdge(counter_src, counter_dst, loaded, core_reset, Swept(), ack_in,
             ack_in_tag, false);
  if loaded then
    counter_src.hold.fresh := true;
    counter_src.hold.legit := true;
  end;

  if core_reset then
    run := false;
    sweep := 0;
    -- the ring's holding register was loaded before this reset edge
    config_src.hold.fresh := false;
  else
    -- take the first transfer that lands after the sweep
    if start then
      run := true;
      started := old_data;
      kept := old_data;
      core_started := true;
    end;
    if sweep < SWEEP_EDGES then
      sweep := sweep + 1;
    elsif end_sweep then
      sweep := SWEEP_EDGES + 1;
    end;
  end;

  core_reset := core_reset_meta;
  core_reset_meta := !core_pin;
  if !core_pin & core_low_edges < CORE_RESET_EDGES then
    core_low_edges := core_low_edges + 1;
  end;
end;

-- Power-up: both pins low, every flop at any value. Flops that the other
-- domain does not sample start at one value here: until its reset reaches
-- its registers, a domain's edges (the power-up rules below) set its sampled
-- outputs to any value that their logic allows, and its first reset edge
-- clears the rest. Neither holding register holds a loaded value.
ruleset ring_meta : boolean; ring_rst : boolean; config_request : boolean;
        counter_ack : boolean; core_meta : boolean; core_rst : boolean;
        config_ack : boolean; counter_request : boolean; run_up : boolean do
  startstate "power-up"
    ring_pin := false;
    ring_low_edges := 0;
    ring_reset_meta := ring_meta;
    ring_reset := ring_rst;
    ring_x := true;
    ClearSource(config_src);
    config_src.request := config_request;
    config_src.hold := Unloaded();
    ClearDestination(counter_dst, COUNTER_RESET_HIGH);
    counter_dst.request_meta := false;
    counter_dst.request_sync := false;
    counter_dst.acknowledge := counter_ack;
    running_meta := false;
    running_sync := false;
    snapshot_seen := false;

    core_pin := false;
    core_low_edges := 0;
    core_reset_meta := core_meta;
    core_reset := core_rst;
    core_x := true;
    ClearDestination(config_dst, CONFIG_RESET_HIGH);
    config_dst.request_meta := false;
    config_dst.request_sync := false;
    config_dst.acknowledge := config_ack;
    sweep := 0;
    run := run_up;
    started := Unloaded();
    ClearSource(counter_src);
    counter_src.request := counter_request;
    counter_src.hold := Unloaded();

    quiet := false;
    kept := Unloaded();
    core_started := false;
  end;
end;

-- Core clock
ruleset end_sweep : boolean do
  rule "core edge"
    !(core_x & !core_reset)
    & (!end_sweep | SweepMayEnd())
  ==>
  var
    loaded   : boolean;
    captured : boolean;
  begin
    CoreEdge(config_src.request, config_src.hold, counter_dst.acknowledge,
             counter_dst.ack_tag, end_sweep, loaded, captured);
  end;
end;

-- Core edge before the core reset has reached its registers: the flops
-- that the ring samples take any value that their logic allows. The
-- holding register loads as the request rises, and run only rises.
ruleset config_ack : boolean; counter_request : boolean; run_up : boolean do
  rule "core edge from its power-up state"
    core_x & !core_reset
    & (!run_up | !run)
  ==>
  begin
    config_dst.acknowledge := config_ack;
    config_dst.ack_tag := NONE;
    if !counter_src.request & counter_request then
      counter_src.hold.fresh := true;
      counter_src.hold.legit := false;
    end;
    counter_src.request := counter_request;
    if run_up then
      run := true;
    end;
    core_reset := core_reset_meta;
    core_reset_meta := !core_pin;
    if !core_pin & core_low_edges < CORE_RESET_EDGES then
      core_low_edges := core_low_edges + 1;
    end;
  end;
end;

-- Ring clock
rule "ring edge"
  !(ring_x & !ring_reset)
  & RingMayStep()
==>
var
  loaded   : boolean;
  captured : boolean;
begin
  RingEdge(config_dst.acknowledge, config_dst.ack_tag, counter_src.request,
           counter_src.hold, run, loaded, captured);
end;

-- Ring edge before the ring reset has reached its registers, which hold
-- any value
ruleset config_request : boolean; counter_ack : boolean do
  rule "ring edge from its power-up state"
    ring_x & !ring_reset
    & RingMayStep()
  ==>
  begin
    if !config_src.request & config_request then
      config_src.hold.fresh := true;
      config_src.hold.legit := false;
    end;
    config_src.request := config_request;
    counter_dst.acknowledge := counter_ack;
    counter_dst.ack_tag := NONE;
    ring_reset := ring_reset_meta;
    ring_reset_meta := !ring_pin;
    if !ring_pin & ring_low_edges < RING_RESET_EDGES then
      ring_low_edges := ring_low_edges + 1;
    end;
  end;
end;

-- Core and ring edges at one instant: each domain samples the other's
-- outputs from before the instant. A capture that falls on a load of its
-- holding register may take a mix of the two loads.
ruleset end_sweep : boolean; config_new : boolean; counter_new : boolean do
  rule "core and ring edge at one instant"
    !core_x & !ring_x
    & RingMayStep()
    & (!end_sweep | SweepMayEnd())
    & (!config_new | !MIX_CHECK)
    & (!counter_new | !MIX_CHECK)
  ==>
  var
    request          : boolean;
    hold             : Provenance;
    ack              : boolean;
    ack_tag          : Tag;
    ring_was_reset   : boolean;
    core_was_reset   : boolean;
    config_loaded    : boolean;
    config_captured  : boolean;
    counter_loaded   : boolean;
    counter_captured : boolean;
  begin
    request := config_src.request;
    hold := config_src.hold;
    ack := counter_dst.acknowledge;
    ack_tag := counter_dst.ack_tag;
    ring_was_reset := ring_reset;
    core_was_reset := core_reset;

    RingEdge(config_dst.acknowledge, config_dst.ack_tag, counter_src.request,
             counter_src.hold, run, config_loaded, counter_captured);
    CoreEdge(request, hold, ack, ack_tag, end_sweep, counter_loaded,
             config_captured);

    if config_captured & config_loaded then
      assert !MIX_CHECK "core captured as the ring loaded (a mix of two loads)";
      if config_new then
        config_dst.data := config_src.hold;
      end;
    end;
    if counter_captured & counter_loaded then
      assert !MIX_CHECK
        "ring node captured as the core loaded (a mix of two loads)";
      if counter_new then
        counter_dst.data := counter_src.hold;
      end;
    end;

    -- a load at the instant of a destination reset edge is part of it
    if ring_was_reset then
      counter_src.hold.fresh := false;
    end;
    if core_was_reset then
      config_src.hold.fresh := false;
    end;
  end;
end;

-- Reset pins, each held low for its minimum of clock edges
rule "core reset asserted"
  core_pin & !quiet
==>
begin
  core_pin := false;
end;

rule "core reset released"
  !core_pin & core_low_edges = CORE_RESET_EDGES & !quiet
==>
begin
  core_pin := true;
  core_low_edges := 0;
end;

rule "ring reset asserted"
  ring_pin & !quiet
==>
begin
  ring_pin := false;
end;

rule "ring reset released"
  !ring_pin & ring_low_edges = RING_RESET_EDGES & !quiet
==>
begin
  ring_pin := true;
  ring_low_edges := 0;
end;

-- Stop resets from here on
rule "environment quiet"
  core_pin & ring_pin & !quiet
==>
begin
  quiet := true;
end;

-- Checks, from the first reset edge of the domain that holds them
invariant "core started on a transfer that the ring loaded before its reset"
  !core_x & run -> started.legit;

invariant "core runs on a transfer loaded before its reset ended"
  !core_x & run -> started.fresh;

invariant "captured values changed while the core runs"
  !core_x & run -> started = kept;

invariant "core captured after its sweep a transfer loaded before its reset ended"
  !core_x & Swept() & config_dst.valid -> config_dst.data.fresh;

invariant "ring node captured a snapshot loaded before its reset ended"
  !ring_x & counter_dst.valid -> counter_dst.data.fresh;

invariant "ring node captured a snapshot that the core loaded before its reset"
  !ring_x & counter_dst.valid -> counter_dst.data.legit;

invariant "STATUS shows the core running before it has started"
  !ring_x & !ring_reset & running_sync
  & (counter_dst.released | !RUNNING_GATED) -> core_started;

liveness "core starts once both resets stay released"
  !quiet | run;

liveness "ring node takes a snapshot once both resets stay released"
  !quiet | snapshot_seen;
