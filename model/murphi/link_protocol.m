-- Switch tile link protocol

-- Two tiles and two endpoints:
--   tile 0 (root) port 0 -- endpoint 2 port 0   (link 0)
--   tile 0 port 1        -- tile 1 port 1        (link 1)
--   tile 1 port 0        -- endpoint 3 port 0    (link 2)
-- The upper end of each link is a tile's down port. Channel 2l carries flits
-- down link l in the down phase, channel 2l+1 carries them up in the up phase.

const
  ENTRIES: 2;
  RESETS: 0;
  PACKETS: 4;
  VARIANT: 0;
  AGENT_ANY_CLASS: false;

type
  Node: 0..3;
  Tile: 0..1;
  Endpoint: 2..3;
  Port: 0..1;
  Link: 0..2;
  Channel: 0..5;
  Class: 0..1;
  Vc: 0..7;
  NodeVc: 0..15;
  PacketId: 0..PACKETS-1;
  Count: 0..ENTRIES;
  Destination: enum { ToEndpoint2, ToEndpoint3, ToAgent0, ToAgent1, Nowhere };
  Status: enum { Waiting, Sent, Delivered, Hit, Dropped };
  Reply: enum { NoReply, Pending, Answered, ReplyHit };
  Hold: enum { Idle, Forward, Discard };
  Code: enum { NoCode, CodeStart, CodeEnd };

  Flit: record
    packet: PacketId;
    response: boolean;
    head: boolean;
    tail: boolean;
    poison: boolean;
  end;

  -- Plain credits commute, so a wire holds a count per class. A code change
  -- is always ahead of every credit on its wire.
  CreditWire: record
    code: Code;
    count: array [Class] of Count;
  end;

  InputVc: record
    entries: array [0..ENTRIES-1] of Flit;
    count: Count;
    open: boolean;
    open_packet: PacketId;
    hold: Hold;
    hold_port: Port;
    hold_packet: PacketId;
  end;

  Agent: record
    pending: boolean;
    port: Port;
    packet: PacketId;
  end;

var
  input: array [Vc] of InputVc;
  counter: array [NodeVc] of Count;
  owned: array [Vc] of boolean;
  agent: array [Tile] of Agent;
  in_reset: array [Tile] of boolean;
  resets_left: array [Tile] of 0..RESETS;
  code_seen: array [Node] of array [Port] of boolean;

  credits: array [Channel] of CreditWire;

  next_packet: array [Endpoint] of 0..PACKETS;
  flits_sent: array [Endpoint] of 0..2;
  sink_open: array [Endpoint] of array [Class] of boolean;
  sink_packet: array [Endpoint] of array [Class] of PacketId;
  sink_response: array [Endpoint] of array [Class] of boolean;

  status: array [PacketId] of Status;
  idle_toggle: boolean;
  reply: array [PacketId] of Reply;

-- topology

function vc_of(node: Node; port: Port; class: Class): NodeVc;
begin
  return node * 4 + port * 2 + class;
end;

function link_of(node: Node; port: Port): Link;
begin
  if node = 0 then return port; endif;
  if node = 1 then
    if port = 0 then return 2; else return 1; endif;
  endif;
  if node = 2 then return 0; endif;
  return 2;
end;

function is_upper(node: Node; port: Port): boolean;
begin
  return node = 0 | (node = 1 & port = 0);
end;

function out_channel(node: Node; port: Port): Channel;
begin
  if is_upper(node, port) then return link_of(node, port) * 2; endif;
  return link_of(node, port) * 2 + 1;
end;

function in_channel(node: Node; port: Port): Channel;
begin
  if is_upper(node, port) then return link_of(node, port) * 2 + 1; endif;
  return link_of(node, port) * 2;
end;

function receiver(channel: Channel): Node;
begin
  switch channel
    case 0: return 2;
    case 1: return 0;
    case 2: return 1;
    case 3: return 0;
    case 4: return 3;
  else
    return 1;
  endswitch;
end;

function receiver_port(channel: Channel): Port;
begin
  if channel = 2 | channel = 3 then return 1; endif;
  return 0;
end;

function sender(channel: Channel): Node;
begin
  switch channel
    case 0: return 0;
    case 1: return 2;
    case 2: return 0;
    case 3: return 1;
    case 4: return 1;
  else
    return 3;
  endswitch;
end;

function sender_port(channel: Channel): Port;
begin
  if channel = 2 | channel = 3 then return 1; endif;
  return 0;
end;

-- packet script

function source_of(packet: PacketId): Endpoint;
begin
  if packet < PACKETS / 2 then return 2; endif;
  return 3;
end;

function first_packet(endpoint: Endpoint): PacketId;
begin
  if endpoint = 2 then return 0; endif;
  return PACKETS / 2;
end;

-- Variant 0 mixes data, management and a response-class probe.
-- Variant 1 sends only management requests to the far agent.
-- Variant 2 sends management requests on the response class.
function destination_of(packet: PacketId): Destination;
var index: 0..PACKETS;
begin
  index := packet % (PACKETS / 2);
  if VARIANT = 0 & (index = 0 | index = 2) then
    if source_of(packet) = 2 then return ToEndpoint3; endif;
    return ToEndpoint2;
  endif;
  if source_of(packet) = 2 then return ToAgent1; endif;
  return ToAgent0;
end;

function class_of(packet: PacketId): Class;
var index: 0..PACKETS;
begin
  index := packet % (PACKETS / 2);
  if VARIANT = 1 then return 0; endif;
  if VARIANT = 2 then return 1; endif;
  if index = 1 then return 0; endif;
  return 1;
end;

function length_of(packet: PacketId): 1..2;
begin
  if VARIANT = 0 & packet % (PACKETS / 2) = 0 then return 2; endif;
  return 1;
end;

function probe(packet: PacketId): boolean;
begin
  return (destination_of(packet) = ToAgent0 | destination_of(packet) = ToAgent1)
         & class_of(packet) = 1;
end;

-- route compute of a head flit at a tile: port, agent or drop

function route(node: Tile; port: Port; class: Class; flit: Flit): Destination;
var target: Destination;
begin
  if flit.response then
    if source_of(flit.packet) = 2 then target := ToEndpoint2; else target := ToEndpoint3; endif;
  else
    target := destination_of(flit.packet);
  endif;
  if (node = 0 & target = ToAgent0) | (node = 1 & target = ToAgent1) then
    if flit.head & flit.tail & (class = 0 | AGENT_ANY_CLASS) then return target; endif;
    return Nowhere;
  endif;
  return target;
end;

function output_of(node: Tile; target: Destination): Port;
begin
  if node = 0 then
    if target = ToEndpoint2 then return 0; endif;
    return 1;
  endif;
  if target = ToEndpoint3 then return 0; endif;
  return 1;
end;

-- queue helpers

procedure push_credit(channel: Channel; class: Class);
begin
  assert credits[channel].count[class] < ENTRIES "credit wire full";
  credits[channel].count[class] := credits[channel].count[class] + 1;
end;

procedure push_code(channel: Channel; code: Code);
begin
  assert credits[channel].code = NoCode "code change behind a code change";
  for class: Class do
    assert credits[channel].count[class] = 0 "code change behind a credit";
  endfor;
  credits[channel].code := code;
end;

function quiet_wire(): CreditWire;
var wire: CreditWire;
begin
  wire.code := NoCode;
  for class: Class do wire.count[class] := 0; endfor;
  return wire;
end;

procedure clear_wire(channel: Channel);
begin
  credits[channel].code := NoCode;
  for class: Class do credits[channel].count[class] := 0; endfor;
end;

procedure pop_buffer(node: Tile; port: Port; class: Class);
begin
  alias vc: input[vc_of(node, port, class)] do
    for i: 0..ENTRIES-2 do
      if i + 1 < vc.count then vc.entries[i] := vc.entries[i + 1]; endif;
    endfor;
    vc.count := vc.count - 1;
    undefine vc.entries[vc.count];
  endalias;
end;

-- Return the credit for a freed entry unless the partner is in reset; the
-- entry is then counted by the free-entry credits when its code ends.
procedure return_credit(node: Node; port: Port; class: Class);
begin
  if !code_seen[node][port] then
    push_credit(in_channel(node, port), class);
  endif;
end;

procedure hit_in_flight();
begin
  for packet: PacketId do
    if status[packet] = Sent then status[packet] := Hit; endif;
    if reply[packet] = Pending then reply[packet] := ReplyHit; endif;
  endfor;
end;

-- delivery checks at an endpoint

procedure deliver(endpoint: Endpoint; class: Class; flit: Flit);
begin
  if flit.head then
    if sink_open[endpoint][class] then error "head inside an open packet"; endif;
    if !flit.response then
      for earlier: PacketId do
        if earlier < flit.packet & source_of(earlier) = source_of(flit.packet)
           & class_of(earlier) = class_of(flit.packet)
           & destination_of(earlier) = destination_of(flit.packet)
           & (status[earlier] = Sent | status[earlier] = Waiting) then
          error "packet overtook an earlier packet of its VC";
        endif;
      endfor;
      if status[flit.packet] != Sent & status[flit.packet] != Hit then
        error "packet delivered twice or never sent";
      endif;
    else
      if reply[flit.packet] != Pending & reply[flit.packet] != ReplyHit then
        error "response without a request";
      endif;
    endif;
    sink_open[endpoint][class] := true;
    sink_packet[endpoint][class] := flit.packet;
    sink_response[endpoint][class] := flit.response;
  else
    if !sink_open[endpoint][class] then error "body flit without a head"; endif;
    if sink_packet[endpoint][class] != flit.packet | sink_response[endpoint][class] != flit.response then
      error "packets interleaved on one VC";
    endif;
  endif;

  if flit.tail then
    sink_open[endpoint][class] := false;
    undefine sink_packet[endpoint][class];
    undefine sink_response[endpoint][class];
    if flit.response then
      if flit.poison & reply[flit.packet] != ReplyHit then error "poisoned response without a reset"; endif;
      reply[flit.packet] := Answered;
    else
      if flit.poison & status[flit.packet] != Hit then error "poisoned packet without a reset"; endif;
      status[flit.packet] := Delivered;
    endif;
  endif;
end;

-- partner code seen on a port

procedure code_starts(node: Node; port: Port);
begin
  if code_seen[node][port] then error "second code start"; endif;
  code_seen[node][port] := true;
  for class: Class do counter[vc_of(node, port, class)] := 0; endfor;
  hit_in_flight();

  -- abort the packet an endpoint was sending
  if node >= 2 then
    if flits_sent[node] > 0 then
      flits_sent[node] := 0;
      next_packet[node] := next_packet[node] + 1;
    endif;
    for class: Class do
      sink_open[node][class] := false;
      undefine sink_packet[node][class];
      undefine sink_response[node][class];
    endfor;
    return;
  endif;

  if in_reset[node] then return; endif;

  -- drop the rest of packets sent to the port
  for from: Port do
    for class: Class do
      alias vc: input[vc_of(node, from, class)] do
        if vc.hold = Forward & vc.hold_port = port then
          vc.hold := Discard;
          undefine vc.hold_port;
          owned[vc_of(node, port, class)] := false;
        endif;
      endalias;
    endfor;
  endfor;

  -- close packets received from the port with a poisoned tail
  for class: Class do
    alias vc: input[vc_of(node, port, class)] do
      if vc.open then
        if vc.count > 0 then
          vc.entries[vc.count - 1].tail := true;
          vc.entries[vc.count - 1].poison := true;
        else
          vc.entries[0].packet := vc.open_packet;
          vc.entries[0].response := false;
          vc.entries[0].head := false;
          vc.entries[0].tail := true;
          vc.entries[0].poison := true;
          vc.count := 1;
        endif;
        vc.open := false;
        undefine vc.open_packet;
      endif;
    endalias;
  endfor;

  -- discard a response waiting for the port
  if agent[node].pending & agent[node].port = port then
    agent[node].pending := false;
    undefine agent[node].port;
    undefine agent[node].packet;
  endif;
end;

procedure code_ends(node: Node; port: Port);
var free: Count;
begin
  if !code_seen[node][port] then error "code end without a code"; endif;
  code_seen[node][port] := false;
  if node <= 1 then
    if in_reset[node] then return; endif;
  endif;

  -- fill counters and return one credit per free entry
  for class: Class do
    counter[vc_of(node, port, class)] := ENTRIES;
    if node <= 1 then
      free := ENTRIES - input[vc_of(node, port, class)].count;
    else
      free := ENTRIES;
    endif;
    for i: 1..ENTRIES do
      if i <= free then push_credit(in_channel(node, port), class); endif;
    endfor;
  endfor;
end;

procedure clear_tile(node: Tile);
begin
  for port: Port do
    for class: Class do
      alias vc: input[vc_of(node, port, class)] do
        undefine vc.entries;
        vc.count := 0;
        vc.open := false;
        undefine vc.open_packet;
        vc.hold := Idle;
        undefine vc.hold_port;
        undefine vc.hold_packet;
      endalias;
      counter[vc_of(node, port, class)] := 0;
      owned[vc_of(node, port, class)] := false;
    endfor;
  endfor;
  agent[node].pending := false;
  undefine agent[node].port;
  undefine agent[node].packet;
end;

-- A tile leaves reset only once its partner has seen the code, the link has
-- drained and every code change from the partner has been seen. Without the
-- last condition both ends take the third case of the reset table.
function link_quiet(node: Tile; port: Port): boolean;
var partner: Node;
var partner_port: Port;
begin
  partner := receiver(out_channel(node, port));
  partner_port := receiver_port(out_channel(node, port));
  if !code_seen[partner][partner_port] then return false; endif;
  return credits[out_channel(node, port)] = quiet_wire();
end;

startstate
begin
  for node: Tile do
    clear_tile(node);
    in_reset[node] := false;
    resets_left[node] := RESETS;
  endfor;
  for node: Node do
    for port: Port do
      code_seen[node][port] := false;
      for class: Class do
        if node <= 1 | port = 0 then
          counter[vc_of(node, port, class)] := ENTRIES;
        else
          counter[vc_of(node, port, class)] := 0;
        endif;
      endfor;
    endfor;
  endfor;
  for channel: Channel do
    clear_wire(channel);
  endfor;
  for endpoint: Endpoint do
    next_packet[endpoint] := first_packet(endpoint);
    flits_sent[endpoint] := 0;
    for class: Class do
      sink_open[endpoint][class] := false;
      undefine sink_packet[endpoint][class];
      undefine sink_response[endpoint][class];
    endfor;
  endfor;
  idle_toggle := false;
  for packet: PacketId do
    status[packet] := Waiting;
    reply[packet] := NoReply;
  endfor;
end;

-- Flits move with no delay on the wire. Those sent to a tile in reset are
-- ignored there.
procedure arrive(channel: Channel; class: Class; flit: Flit);
var node: Node;
var port: Port;
begin
  node := receiver(channel);
  port := receiver_port(channel);
  if node <= 1 then
    if in_reset[node] then
      if flit.response then
        if reply[flit.packet] = Pending then reply[flit.packet] := ReplyHit; endif;
      elsif status[flit.packet] = Sent then
        status[flit.packet] := Hit;
      endif;
      return;
    endif;
  endif;
  if code_seen[node][port] then error "flit from a partner in reset"; endif;

  if node >= 2 then
    deliver(node, class, flit);
    return_credit(node, port, class);
    return;
  endif;

  alias vc: input[vc_of(node, port, class)] do
    if flit.head & vc.open then error "head inside an open packet"; endif;
    if !flit.head & !vc.open then error "body flit without a head"; endif;
    if vc.count = ENTRIES then error "buffer overflow"; endif;
    vc.entries[vc.count] := flit;
    vc.count := vc.count + 1;
    vc.open := !flit.tail;
    if vc.open then vc.open_packet := flit.packet; else undefine vc.open_packet; endif;
  endalias;
end;

procedure send(node: Node; port: Port; class: Class; flit: Flit);
begin
  assert counter[vc_of(node, port, class)] > 0 "flit sent without a credit";
  counter[vc_of(node, port, class)] := counter[vc_of(node, port, class)] - 1;
  arrive(out_channel(node, port), class, flit);
end;

-- endpoint sends the next flit of its script

ruleset endpoint: Endpoint do
  rule "endpoint sends"
    next_packet[endpoint] < first_packet(endpoint) + PACKETS / 2
    & !code_seen[endpoint][0]
    & counter[vc_of(endpoint, 0, class_of(next_packet[endpoint]))] > 0
  ==>
  var flit: Flit;
  var packet: PacketId;
  begin
    packet := next_packet[endpoint];
    flit.packet := packet;
    flit.response := false;
    flit.head := flits_sent[endpoint] = 0;
    flit.tail := flits_sent[endpoint] + 1 = length_of(packet);
    flit.poison := false;
    if flit.head then status[packet] := Sent; endif;
    send(endpoint, 0, class_of(packet), flit);
    if flit.tail then
      flits_sent[endpoint] := 0;
      next_packet[endpoint] := next_packet[endpoint] + 1;
    else
      flits_sent[endpoint] := flits_sent[endpoint] + 1;
    endif;
  end;
endruleset;

-- code change or credit arrives at the sender of a channel

ruleset channel: Channel do
  rule "code arrives"
    credits[channel].code != NoCode
  ==>
  begin
    if credits[channel].code = CodeStart then
      code_starts(sender(channel), sender_port(channel));
    else
      code_ends(sender(channel), sender_port(channel));
    endif;
    credits[channel].code := NoCode;
  end;
endruleset;

ruleset channel: Channel; class: Class do
  rule "credit arrives"
    credits[channel].code = NoCode & credits[channel].count[class] > 0
  ==>
  var node: Node;
  var port: Port;
  begin
    node := sender(channel);
    port := sender_port(channel);
    credits[channel].count[class] := credits[channel].count[class] - 1;
    if node <= 1 then
      if in_reset[node] then return; endif;
    endif;
    if code_seen[node][port] then error "credit from a partner in reset"; endif;
    if counter[vc_of(node, port, class)] = ENTRIES then error "credit overflow"; endif;
    counter[vc_of(node, port, class)] := counter[vc_of(node, port, class)] + 1;
  end;
endruleset;

-- tile moves the oldest flit of one input VC

ruleset node: Tile; port: Port; class: Class do
  rule "tile forwards"
    !in_reset[node] & input[vc_of(node, port, class)].count > 0
  ==>
  var flit: Flit;
  var target: Destination;
  var output: Port;
  begin
    alias vc: input[vc_of(node, port, class)] do
      flit := vc.entries[0];

      if vc.hold = Discard then
        pop_buffer(node, port, class);
        return_credit(node, port, class);
        if flit.tail then
          vc.hold := Idle;
          undefine vc.hold_packet;
        endif;
        return;
      endif;

      if vc.hold = Forward then
        output := vc.hold_port;
        if counter[vc_of(node, output, class)] = 0 then return; endif;
        send(node, output, class, flit);
        pop_buffer(node, port, class);
        return_credit(node, port, class);
        if flit.tail then
          owned[vc_of(node, output, class)] := false;
          vc.hold := Idle;
          undefine vc.hold_port;
          undefine vc.hold_packet;
        endif;
        return;
      endif;

      if !flit.head then error "body flit reached an idle VC"; endif;
      target := route(node, port, class, flit);

      if target = Nowhere then
        if !probe(flit.packet) & status[flit.packet] != Hit then error "packet dropped"; endif;
        if status[flit.packet] = Sent then status[flit.packet] := Dropped; endif;
        pop_buffer(node, port, class);
        return_credit(node, port, class);
        if !flit.tail then
          vc.hold := Discard;
          vc.hold_packet := flit.packet;
        endif;
        return;
      endif;

      if (node = 0 & target = ToAgent0) | (node = 1 & target = ToAgent1) then
        if agent[node].pending then return; endif;
        agent[node].pending := true;
        agent[node].port := port;
        agent[node].packet := flit.packet;
        status[flit.packet] := Delivered;
        reply[flit.packet] := Pending;
        pop_buffer(node, port, class);
        return_credit(node, port, class);
        return;
      endif;

      output := output_of(node, target);
      if output = port then error "unroutable packet"; endif;
      if owned[vc_of(node, output, class)] | counter[vc_of(node, output, class)] = 0 then return; endif;
      send(node, output, class, flit);
      pop_buffer(node, port, class);
      return_credit(node, port, class);
      if !flit.tail then
        owned[vc_of(node, output, class)] := true;
        vc.hold := Forward;
        vc.hold_port := output;
        vc.hold_packet := flit.packet;
      endif;
    endalias;
  end;
endruleset;

-- config agent sends its response on the response class

ruleset node: Tile do
  rule "agent responds"
    !in_reset[node] & agent[node].pending
    & !owned[vc_of(node, agent[node].port, 1)]
    & counter[vc_of(node, agent[node].port, 1)] > 0
  ==>
  var flit: Flit;
  begin
    flit.packet := agent[node].packet;
    flit.response := true;
    flit.head := true;
    flit.tail := true;
    flit.poison := false;
    send(node, agent[node].port, 1, flit);
    agent[node].pending := false;
    undefine agent[node].port;
    undefine agent[node].packet;
  end;
endruleset;

-- tile reset and release

ruleset node: Tile do
  rule "tile enters reset"
    !in_reset[node] & resets_left[node] > 0
  ==>
  begin
    in_reset[node] := true;
    resets_left[node] := resets_left[node] - 1;
    clear_tile(node);
    hit_in_flight();

    -- the code replaces credits on the wire
    for port: Port do
      clear_wire(in_channel(node, port));
      push_code(in_channel(node, port), CodeStart);
    endfor;
  end;

  rule "tile leaves reset alone"
    in_reset[node] & link_quiet(node, 0) & link_quiet(node, 1)
  ==>
  begin
    in_reset[node] := false;
    for port: Port do
      push_code(in_channel(node, port), CodeEnd);
    endfor;
  end;
endruleset;

rule "both tiles leave reset together"
  in_reset[0] & in_reset[1]
  & link_quiet(0, 0) & link_quiet(0, 1) & link_quiet(1, 0) & link_quiet(1, 1)
  & code_seen[0][1] & code_seen[1][1]
==>
begin
  in_reset[0] := false;
  in_reset[1] := false;
  code_seen[0][1] := false;
  code_seen[1][1] := false;
  for class: Class do
    counter[vc_of(0, 1, class)] := ENTRIES;
    counter[vc_of(1, 1, class)] := ENTRIES;
  endfor;
  push_code(in_channel(0, 0), CodeEnd);
  push_code(in_channel(1, 0), CodeEnd);
end;

-- every packet accounted for and the fabric empty

function finished(): boolean;
begin
  for endpoint: Endpoint do
    if next_packet[endpoint] < first_packet(endpoint) + PACKETS / 2 then return false; endif;
  endfor;
  for channel: Channel do
    if credits[channel] != quiet_wire() then return false; endif;
  endfor;
  for node: Tile do
    if in_reset[node] | agent[node].pending then return false; endif;
    for port: Port do
      for class: Class do
        if input[vc_of(node, port, class)].count > 0 then return false; endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

-- Toggle a bit once the fabric is empty so that the end state is not taken
-- for a deadlock, because a rule that changes nothing counts as one.
rule "fabric idle"
  finished()
==>
begin
  idle_toggle := !idle_toggle;
end;

invariant "no packet lost"
  finished() ->
  forall packet: PacketId do
    status[packet] != Sent & status[packet] != Waiting & reply[packet] != Pending
  endforall;

function outstanding(channel: Channel; class: Class): 0..4 * ENTRIES;
var total: 0..4 * ENTRIES;
begin
  total := counter[vc_of(sender(channel), sender_port(channel), class)];
  if receiver(channel) <= 1 then
    total := total + input[vc_of(receiver(channel), receiver_port(channel), class)].count;
  endif;
  total := total + credits[channel].count[class];
  return total;
end;

function link_settled(channel: Channel): boolean;
begin
  if sender(channel) <= 1 then
    if in_reset[sender(channel)] then return false; endif;
  endif;
  if receiver(channel) <= 1 then
    if in_reset[receiver(channel)] then return false; endif;
  endif;
  if code_seen[sender(channel)][sender_port(channel)] then return false; endif;
  if code_seen[receiver(channel)][receiver_port(channel)] then return false; endif;
  if credits[channel].code != NoCode then return false; endif;
  return true;
end;

invariant "credits conserved on a settled link"
  forall channel: Channel do
    forall class: Class do
      link_settled(channel) -> outstanding(channel, class) = ENTRIES
    endforall
  endforall;
