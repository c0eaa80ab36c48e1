Switch tile interface
=====================

The switch tile is an eight-port, input-queued virtual-channel router for a
CXL 3 fabric switch. It moves 138-bit flits between eight links with credit flow
control and routes them by up-down routing on 12-bit fabric port IDs. A flit
that arrives on ``flit_in_N`` is stored in the buffer of input N, routed,
allocated an output virtual channel (VC) and a crossbar slot, and sent on
``flit_out_M``. A credit for its buffer entry goes back on ``credit_out_N`` when
it is granted. Management packets addressed to the tile are served by a config
agent that reads and writes the route tables and status registers in band.

This document states everything that can be seen at the ports and registers.
You can verify the tile from it. Cycle numbers refer to the rising edges of
``core_clk``: an input is sampled at the edge that ends its cycle, and a
registered output changes just after the edge that starts its cycle.

Ports
-----

All flit and credit ports belong to the strip that abuts the west edge. The
budgets count from the mean clock arrival at the tile's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Budget (ns, min / max)
     - Description
   * - ``flit_in_N`` (N = 0 to 7)
     - 138
     - in
     - 0.0 / 0.400
     - flit from the partner on link N
   * - ``credit_out_N``
     - 5
     - out
     - 0.0 / 0.450
     - credit or link-reset code to the partner on link N
   * - ``flit_out_N``
     - 138
     - out
     - 0.0 / 0.400
     - flit to the partner on link N
   * - ``credit_in_N``
     - 5
     - in
     - 0.0 / 0.450
     - credit or link-reset code from the partner on link N
   * - ``core_clk``
     - 1
     - in
     - clock
     - 900 MHz (1.111 ns) in functional mode, 1,000 MHz (1.000 ns) in the
       1 GHz grade, 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - 0.0 / 0.550
     - synchronous reset, active low
   * - ``scan_en``
     - 1
     - in
     - 0.0 / 0.550
     - scan shift enable, held low in functional mode
   * - ``scan_in``
     - 16
     - in
     - 0.0 / 0.550
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - 0.0 / 0.550
     - scan chain outputs

Every output is driven from a register. Every flit and credit input goes into a
register before any logic.

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [127:0]
     - payload
     - a head flit carries the destination ID (DPID) in [11:0] and the source ID (SPID) in [23:12]
   * - [128]
     - head
     - first flit of a packet
   * - [129]
     - tail
     - last flit of a packet (a single-flit packet has head and tail set)
   * - [133:130]
     - VC
     - virtual channel, 0 to 5
   * - [134]
     - valid
     - a flit is present in this cycle
   * - [135]
     - poison
     - sideband, carried unchanged except as stated under Link reset
   * - [137:136]
     - QoS
     - sideband telemetry, carried unchanged

A packet is 1 to 5 flits on one VC, and its flits follow each other on that VC
without another packet in between. Flits of different VCs may interleave.
When ``valid`` is 0, the other bits of ``flit_out_N`` hold the values of the
last flit sent on that port. They are unknown until the first flit after the
tile's power-up, because payload registers are not reset.

Credit format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - a credit or the link-reset code is present
   * - [4:1]
     - VC
     - VC of the freed entry, 0 to 5, or 15 for the link-reset code

At most one credit is sent per port per cycle. ``credit_out_N`` is 0 in a cycle
without a credit.

Virtual channels
----------------

The tile has six VCs (``NUM_VC`` = 6). VC v carries message class v / 2
(0 request, 1 response, 2 snoop) in phase v mod 2 (0 up, 1 down).

.. list-table::
   :header-rows: 1

   * - VC
     - Class
     - Phase
   * - 0
     - request
     - up
   * - 1
     - request
     - down
   * - 2
     - response
     - up
   * - 3
     - response
     - down
   * - 4
     - snoop
     - up
   * - 5
     - snoop
     - down

Each input has a buffer of 32 entries. VC v owns entries 5v to 5v + 4, so every
VC has exactly five entries, and entries 30 and 31 are unused. Each output holds
one credit counter per downstream VC, from 0 to 5. A flit may only be sent on a
VC whose counter is above 0, and sending it takes one credit. A link partner
must follow the same rule toward this tile.

A link direction carries one phase. A link to a port below (a down port) carries
down-phase flits out and up-phase flits in. A link to a port above (an up port)
carries up-phase flits out and down-phase flits in. Each input therefore uses
three of its six VCs.

An output VC belongs to one packet from the cycle its head is granted until its
tail is granted. Flits of one input VC leave in the order in which they arrived.

Route compute
-------------

A head flit is routed when it leaves the input register. The decision holds for
the whole packet. Route compute checks these rules in order:

1. A head whose DPID equals ``MGMT_ID`` goes to the config agent if it is a
   single-flit packet (head and tail set) on a request-class VC (0 or 1). Any
   other packet with that DPID is dropped.
2. If the DPID lies inside the range [base, limit] of one or more enabled down
   ports, the packet goes to the lowest such port, in the down phase.
3. Otherwise, a flit on an up-phase VC goes up. The up table entry selected by
   the hash below names the output port, and the packet keeps the up phase. The
   entry must be valid and must not name a port with an enabled down range.
4. Anything else is unroutable and is dropped. A packet whose chosen output is
   its arrival port is unroutable too.

The hash is the exclusive OR of the four 3-bit groups of DPID and the four 3-bit
groups of SPID::

    hash = DPID[2:0] ^ DPID[5:3] ^ DPID[8:6] ^ DPID[11:9]
         ^ SPID[2:0] ^ SPID[5:3] ^ SPID[8:6] ^ SPID[11:9]

A down-phase flit never turns up. The output VC of a routed packet has the
packet's class and the phase of its route (class x 2 + phase). A packet that
turns down at this tile therefore leaves on a down-phase VC with the same
class. Bits [133:130] of every flit on ``flit_out_N`` carry its output VC.

A dropped packet is removed from the buffer at one flit per cycle, as if it had
been granted. Its entries are freed and their credits returned, and the packet
adds 1 to ``DROP_COUNT``.

Allocation
----------

VC allocation and switch allocation happen in one cycle. Both are separable,
input first, with round-robin arbiters. In the input stage, each input picks
one of its VCs that is ready. A VC is ready when its oldest flit is in the
buffer and either the packet holds an output VC with a credit, or the flit is a
head whose output VC is free and has a credit. A packet that is being dropped
is ready too, and needs no output. A management request for the agent is ready
while the agent is free, and needs no output either. Of the inputs that chose
such a request, the agent takes one by round-robin. In the output stage, each
output picks one of the inputs that chose it, and the config agent's response
takes part as a ninth requester. Because each output VC belongs to one output
port, two heads that want one output VC also want one output, so the output
stage decides between them. A round-robin pointer moves only when its grant is
used.

In stepping B the input stage gives the response class priority. While VC 2 or
VC 3 of an input is ready, VCs 0 and 1 of that input are not offered to its
arbiter, so a ready response goes ahead of a waiting request. Round-robin
still decides among the VCs that are offered.

In stepping C the rule is chosen in band by ``MGMT_ID`` bit 31 (``CLASS_RR``,
round-robin between classes). With the bit at 0, its reset value, the input
stage gives the response class priority as in stepping B. With the bit at 1
every ready VC is offered, as in stepping A. Section Class rule bit gives the
cycle from which a write of the bit takes effect.

The grant takes the credit, frees the buffer entry and sends its credit on
``credit_out_N`` in the next cycle. It also claims the output VC for a head and
releases it for a tail. The next cycle can grant a flit on the same VC (back to
back) when a credit is left.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Condition
   * - port to port latency
     - 5 cycles
     - flit on ``flit_in_N`` in cycle t is on ``flit_out_M`` in cycle t + 5, uncontested
   * - flit to credit turnaround
     - 3 cycles
     - flit on ``flit_in_N`` in cycle t, its credit on ``credit_out_N`` in cycle t + 3, uncontested
   * - credit to flit
     - 5 cycles
     - credit on ``credit_in_M`` in cycle c allows a waiting flit on ``flit_out_M`` in cycle c + 5
   * - one VC alone
     - 0.625 flit per cycle
     - 5 credits per 8-cycle round trip, when the partner returns each credit 3 cycles after the flit (this tile's own turnaround)
   * - two or more VCs on one port
     - 1 flit per cycle
     - same partner
   * - whole tile
     - at least 5 flits per cycle
     - uniform random load, as described below

The throughput figure is measured with down ports 0 to 5 (each with its own
enabled, disjoint range) and up ports 6 and 7 (up table entries alternating
between 6 and 7). Inputs 0 to 5 carry up-phase VCs and inputs 6 and 7
down-phase VCs. Each partner keeps a queue for each of the three VCs that its
link carries, and every queue always holds a packet, as the output buffers of
an upstream tile would. A partner sends at most one flit per cycle, taking the
VCs that have a credit in turn (round-robin) and keeping each packet's flits in
order on its VC. Each packet is 1 or 5 flits long with equal chance and has a
destination chosen uniformly among the outputs that its phase allows, other than
its own port. Partners return credits with the 3-cycle turnaround above and
send on a returned credit 5 cycles after it arrives, as this tile does.

A single queue for each input, with packets of random class, is not used for
this figure, because it blocks a whole link behind one VC without credits.
That load gives about 4.6 flits per cycle in the cycle model (Models, section
Throughput), against 5.1 with a queue for each VC.

Config agent
------------

A management request is a single-flit packet on VC 0 or 1 whose DPID equals
``MGMT_ID``. The agent takes one request at a time. The request leaves its VC
buffer like any other flit, freeing its entry, and further requests wait in
their buffers until the agent is free again. The agent executes the request and
sends one response back through the port the request arrived on. The response
is a single-flit packet on the response-class VC with the phase opposite to the
request's (VC 0 in, VC 3 out; VC 1 in, VC 2 out). It needs that output VC to be
free and to hold a credit, and it then competes for the output like any input.

The agent executes a request in one cycle, called E in this document, which
comes 2 cycles after the request's credit appears on ``credit_out_N``. An
uncontested response is on ``flit_out_N`` in E + 4. The agent is free again
from the cycle after its response is granted, and a waiting request can be
granted in that cycle, so the waiting request's credit appears one cycle
before the previous response leaves. A request granted while the tile sees
the link-reset code of its own port sends no credit, and its E can't be seen
at the ports.

.. list-table:: Request payload
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - DPID (``MGMT_ID``)
   * - [23:12]
     - SPID of the requester
   * - [31:24]
     - opcode: 0x01 read, 0x02 write
   * - [47:32]
     - register address
   * - [79:48]
     - write data

Other payload bits are ignored. The agent executes a request whatever its
poison bit. A head flit without tail on VC 0 or 1 whose DPID equals
``MGMT_ID`` is not a request. Its packet is dropped when the head is routed,
and a tail added later by a link reset leaves it dropped.

.. list-table:: Response payload
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - DPID, the request's SPID
   * - [23:12]
     - SPID, the value of ``MGMT_ID`` after the request
   * - [31:24]
     - status: 0x81 read done, 0x82 write done, 0xE0 error
   * - [47:32]
     - register address, copied from the request
   * - [79:48]
     - read data for a read with status 0x81, 0 otherwise
   * - [127:80]
     - 0

The response has poison and QoS set to 0. An unknown opcode, an address that is
not in the register map, and a write to a read-only register give status 0xE0
and change nothing. The response is discarded and counted in ``DROP_COUNT`` if
the tile sees the link-reset code of the response's port in any cycle from the
one in which the request is granted to the one in which the response is
granted. The agent discards it in E or in the first later cycle in which the
tile sees the code, and is free again from the next cycle. The tile sees the
code one cycle after it is on ``credit_in_N`` (section Link reset), and it
never grants a response in a cycle in which it sees the code. A response
granted in the cycle before the tile first sees the code is sent, and the
partner ignores it. A discarded response changes nothing else, so a write is
done all the same.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Software
must write them as 0, because a later stepping can give them a meaning, as
stepping C does with ``MGMT_ID`` bit 31.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``MGMT_ID``
     - read-write
     - 0x00000FFF
     - [11:0] the tile's own fabric port ID for management, [31] ``CLASS_RR`` (stepping C, reads 0 in steppings A and B)
   * - 0x0010 + p
     - ``DOWN_RANGE_p`` (p = 0 to 7)
     - read-write
     - 0
     - [11:0] base, [27:16] limit, [31] enable
   * - 0x0020 + h
     - ``UP_ENTRY_h`` (h = 0 to 7)
     - read-write
     - 0
     - [2:0] output port, [31] valid
   * - 0x0030 + p
     - ``FLIT_COUNT_p`` (p = 0 to 7)
     - read-only
     - 0
     - flits sent on ``flit_out_p``, responses included, modulo 2^32
   * - 0x0040
     - ``DROP_COUNT``
     - read-only
     - 0
     - packets dropped, modulo 2^32
   * - 0x0041
     - ``ERROR_FLAGS``
     - write 1 to clear
     - 0
     - [7:0] credit error at output p, [15:8] input error at port p, [16] down-phase miss (steppings B and C, reads 0 in stepping A)

A credit error is a credit that would lift a counter above 5, or a credit with
a VC field of 6 to 14. The credit is ignored. An input error is a flit that
arrives for a VC whose five entries are all in use, or a flit with a VC field
of 6 or more. The flit is discarded and no credit is returned for it. Both
flags are sticky.

In steppings B and C, the down-phase miss flag is set when a head flit with an odd VC
field leaves the input register with a DPID that is not ``MGMT_ID`` and lies
outside every enabled down range. On VC 1, 3 or 5 such a packet is dropped and
counted in ``DROP_COUNT``. The flag looks at the head before the input error
check, so a head that is discarded as an input error (its VC full, or a VC
field of 7 to 15) sets it too, as well as its input error flag. A management
request addressed to the tile never sets the flag. It is set in the cycle after
the head leaves the input register and is sticky like the other flags. A write
with bit 16 set clears it.

A read of a status register executed in cycle E includes these events:

.. list-table::
   :header-rows: 1

   * - Register
     - Events included
   * - ``FLIT_COUNT_p``
     - every flit on ``flit_out_p`` up to cycle E - 1
   * - ``DROP_COUNT``
     - every dropped packet whose last flit's credit appeared on
       ``credit_out`` up to E - 3, and every response discarded up to E - 3
   * - ``ERROR_FLAGS`` [15:0]
     - every credit error on ``credit_in_p`` and input error on ``flit_in_p``
       up to E - 4

A dropped packet counts when its last flit leaves the buffer, also if its rest
is dropped because the partner of its output reset, or if the tile added its
tail. A write of ``ERROR_FLAGS`` executed in E clears bits [15:0] only for
errors up to E - 4, and a later error leaves its flag set.

Class rule bit
--------------

``CLASS_RR`` exists in stepping C only. It resets to 0, which keeps the class
priority of stepping B, so every register of stepping C reads as in stepping B
after reset, and firmware written for stepping B, which writes 0 to unlisted
bits (for example ``MGMT_ID`` = 0x00000123), keeps that rule. A write of
``MGMT_ID`` sets the bit from write data bit 31 and the ID from bits [11:0].
A read of ``MGMT_ID`` returns the bit in bit 31. In steppings A and B that bit
reads 0 and ignores writes.

A write of ``MGMT_ID`` changes the bit at the end of the write's E (section
Config agent), and every input-stage choice from cycle E + 1 on uses the new
value. A choice made in E itself, while the write lands, uses the old value.
The choices from E + 1 on return their credits on ``credit_out`` from E + 2 and
send their flits on ``flit_out`` from E + 4. The write's response leaves no
earlier than E + 4, so every flit on ``flit_out`` after the cycle of the
response was chosen under the new value.

A write granted while the tile sees the link-reset code of its own port
still takes effect, although its E can't be seen. A later read of ``MGMT_ID``
through another port shows the bit, and every choice from that read's own
E + 1 on uses it.

The write is a request on VC 0 or 1 of the input it arrives on, and the rule
in force applies to it like any other request-class flit. While the bit is 0
and VC 2 or VC 3 of that input is ready, the write waits in its buffer, for as
long as that input's response-class VCs stay ready. The time from a write's
arrival to E therefore has no bound on an input that carries response-class
traffic without a gap. It is counted from E, never from the arrival. A
waiting write meets the rule in force in each cycle, whenever it arrived. It
meets round-robin while the bit is 1, and if another write sets the bit to 0
while it waits, it waits from then on behind the ready response-class VCs of
its input.

The bit is kept through a link reset. A write whose response is discarded
because the tile saw the link-reset code of its port still takes effect, as
every write does. A reset of the tile clears the bit with the other registers, and a
write can arrive in the first cycle after reset like any management request.

Link reset
----------

The tile has one clock and one reset, and a reset of the tile is a reset of its
eight links. ``rst_n`` must stay low for at least 8 cycles. While the tile is in
reset it drives no valid flit, drives the link-reset code (valid with VC 15,
``5'b11111``) on every ``credit_out_N``, and ignores ``flit_in_N`` and
``credit_in_N`` except to watch for the partners' codes. The code appears in the
cycle after ``rst_n`` is first sampled low and ends in the cycle after it is
first sampled high. The tile accepts a flit on ``flit_in_N`` from the first
cycle in which ``rst_n`` is sampled high.

When the tile sees the code on ``credit_in_N``, its partner is in reset. The
tile then does the following:

- From the cycle after it first sees the code, it holds output N's counters
  at 0. Flits granted up to the first cycle in which it sees the code can
  still appear on ``flit_out_N`` until the fifth cycle of the code, and the
  partner ignores them.
- It drops the rest of any packet it was sending to port N, frees that output
  VC and counts the packet in ``DROP_COUNT``.
- It closes any packet it was receiving from port N with a tail flit that has
  poison set. That flit is either the last flit received, marked as tail and
  poisoned, or an added flit with tail and poison set and payload, head and
  QoS 0. An added flit takes an entry of the packet's input VC. While the
  flit is held, that entry is not among the free-entry credits, and the
  flit's grant returns the entry's credit as for any other flit.
- It sends no credit on ``credit_out_N``. A grant in a cycle in which the tile
  sees the code, from the cycle after the code first appears on
  ``credit_in_N`` to the cycle in which it ends there, sends no credit, and
  its entry is returned by the rule below.

The code lasts at least 8 cycles. When it ends, the partner's buffers are empty,
and the tile acts by when the partner left reset compared with its own reset:

.. list-table::
   :header-rows: 1

   * - Partner's code ends
     - Output N's counters
     - Credits to the partner
   * - while the tile is in reset
     - start at 0 when the tile leaves reset
     - none
   * - in the same cycle as the tile's own code
     - go to 5 for every VC
     - none
   * - while the tile is out of reset
     - go to 5 for every VC
     - one credit for each free entry of input N, then normal credits

Where the counters go to 5, the tile takes the end of the code as a credit on
every VC that arrives on ``credit_in_N`` in the first cycle without the code.
A flit that waits for output N therefore leaves 5 cycles after the code ends
(code on ``credit_in_N`` up to cycle e - 1, flit on ``flit_out_N`` in e + 5).

So a tile that resets alone starts with its counters at 0, and its partner
returns one credit per free entry, because its buffer may still hold this
tile's earlier flits. Tiles that leave reset together both start full.

The tile sees ``credit_in_N`` through its input register, one cycle late, and
it compares that with its own code delayed by the same register stage. The two
codes therefore fall into the same row of the table at both ends of a link,
even when they end one cycle apart.

The free-entry count includes every entry freed by a grant up to the cycle in
which the partner's code ends on ``credit_in_N``. An entry freed later returns
its own credit. The free-entry credits begin 2 cycles after the code ends. A
credit from a grant is sent first, and the free-entry credits fill the cycles
without one.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two inputs want one output
     - one wins by round-robin, the other waits. The order between inputs is free
   * - a request-class and a response-class VC of one input are ready
     - stepping A: round-robin between them. Stepping B: the response-class VC
       wins. Stepping C: as stepping B with ``CLASS_RR`` at 0, as stepping A
       with it at 1
   * - a write of ``CLASS_RR`` and a choice at the input stage in one cycle (E)
     - the choice uses the old value, and every later choice the new one
   * - a write of ``CLASS_RR`` while a response-class VC of its own input is
       ready (stepping C, bit at 0)
     - the write waits until no response-class VC of that input is ready
   * - two heads want one output VC
     - one wins with the output, the other waits until the tail of the winner's packet is granted. The order is free
   * - flits of one input VC
     - leave in arrival order
   * - two management requests
     - served one at a time. The order between inputs is free
   * - agent response and an input want one output
     - round-robin among nine requesters. The order is free
   * - table write and routing
     - a head that arrives on ``flit_in_N`` after the write's response has left the tile is routed with the new value. A head that arrives earlier may see either value
   * - credit return and grant on one counter in one cycle
     - both take effect (count minus one plus one)
   * - status read and counter update in one cycle
     - the read includes the update if its event falls in the cycles given
       under Registers
   * - flag clear and new error in one cycle
     - bits [15:0] as given under Registers. The down-phase miss flag of
       steppings B and C stays set
   * - ``ERROR_FLAGS`` read and a down-phase miss in one cycle (steppings B and C)
     - the read may return bit 16 before or after the miss sets it. A read
       whose request arrives after the head's cycle in the input register
       returns it set
   * - several drops in one cycle
     - ``DROP_COUNT`` adds each of them
   * - reset during traffic
     - as stated under Link reset

Scan and clock gating
---------------------

Every register, spare registers included, is on one of 16 scan chains, from
``scan_in[k]`` to ``scan_out[k]``. With ``scan_en`` high the chains shift at up
to 100 MHz and clock gates pass the clock. The chain order is set by the layout
and given in the chain report of the hand-off views. In functional mode ``scan_en`` must
be low, and ``scan_out`` carries no functional meaning.
