Models
======

Three models stand ahead of the RTL. A Python cycle model predicts the
figures of the Latency and throughput section of the switch tile interface
specification. Two Murphi models check the protocol: one of messages across
two tiles, with link resets and config agents, and one of the allocation and
credit loop of a single tile, cycle by cycle. You run all of them with
``make model`` (the fragment is ``model/model.mk``). The results go to
``build/model/``. The models run outside CI. ``make model model-counterexamples`` took 6 min 17 s with four
threads, compilation included.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``model/switch_model.py``
     - cycle model of route compute, allocation and the credit loop
   * - ``model/murphi/link_protocol.m``
     - message model: credits, VCs, link reset, poisoned close, config agents
   * - ``model/murphi/allocation_loop.m``
     - cycle model of one tile's allocator and credit counters
   * - ``model/model.mk``
     - targets ``model`` and ``model-counterexamples``

The Murphi models need the Debian package ``rumur``. Its C output is compiled
with ``cc -O2 -mcx16`` and linked with ``-lpthread``.

Cycle model
-----------

The model follows the pipeline of the specification. A flit on ``flit_in_N``
in cycle t sits in the input register in t + 1, is routed and written to its
VC region at the end of t + 1, and can be granted in t + 2. Allocation reads
only registered state: the buffers, the per output VC credit counters and
free bits, and the round-robin pointers. VC and switch allocation are one
separable, input-first round-robin pass. An input picks one ready VC, each
output picks one of the inputs that chose it, and the input pointer moves only
when its pick wins. The grant registers the credit for ``credit_out_N`` and the
read address, and the flit leaves on ``flit_out_M`` three cycles after the
grant. A credit on ``credit_in_M`` is registered, added to its counter a cycle
later, and can be used by the allocator in the cycle after that. Route compute
uses the real tables and hash, and unroutable packets are dropped at one flit
per cycle.

The bench follows the Latency and throughput section. Ports 0 to 5 are down
ports with ranges ``0x100 * p`` to ``0x100 * p + 0xFF``, ports 6 and 7 are up
ports, and the up table alternates between 6 and 7. Inputs 0 to 5 send
up-phase VCs and inputs 6 and 7 down-phase VCs. Each packet has a uniform
class, 1 or 5 flits with equal chance, and a destination drawn uniformly from
the outputs its phase allows other than its own port. The source picks DPID
and SPID so that the tables route the packet there. Every output partner
returns each credit 3 cycles after the flit. The model checks on every run
that no flit leaves without a credit, that no counter passes 5, that no input
region overflows and that the flits of a packet arrive in order.

Run it alone with::

    python3 model/switch_model.py --explore

``make model-cycle`` runs it twice, with round-robin between the classes and
with the response class first (``--class-rule priority``).

The figures below come from that command (12 seeds of 12,000 cycles after
1,000 cycles of warm-up for the bench, 8 seeds of 6,000 cycles for each
variant). The interval is 95 % over seeds. The whole run takes about 35 s.

.. list-table:: Fixed figures
   :header-rows: 1

   * - Figure
     - Model
     - Specification
   * - port to port latency, uncontested
     - 5 cycles
     - 5 cycles
   * - flit to credit turnaround
     - 3 cycles
     - 3 cycles
   * - credit to flit
     - 5 cycles
     - 5 cycles
   * - one VC, single-flit or 5-flit packets
     - 0.625 flit per cycle
     - 0.625
   * - two VCs on one port
     - 1.000 flit per cycle
     - 1

Throughput
~~~~~~~~~~

The specification says that every input always has a packet waiting. Read
literally, each input has one packet in hand, and the source cannot send
another VC's packet while that one waits for credits. With that source the
model predicts 4.614 +/- 0.014 flits per cycle, below the goal of 5.0.

The input census shows why. In 16 % of input cycles every buffered packet is a
head that waits for an output VC held by another input's packet, and the
source is stuck behind it because its only packet is on that full VC. A
further 23 % of input cycles pick a VC and lose at the output. No allocator
can recover the first part. A maximum matching of inputs to outputs in every
cycle, which is an upper bound for any allocator, reaches only 4.86.

When every VC that the input uses has a packet waiting, the source can send on
another VC while one waits, and the tile meets the goal with the planned
allocator. The specification should say which source it means. Until then,
the testbench should drive a packet per input VC.

.. list-table:: Flits per cycle
   :header-rows: 1

   * - Allocator
     - One packet per input
     - One packet per input VC
   * - planned (one pass, pointers move on use)
     - 4.614 +/- 0.014
     - 5.143 +/- 0.015
   * - input pointer moves on every pick
     - 4.587 +/- 0.021
     -
   * - two passes, pointers move in the first
     - 4.797 +/- 0.037
     - 5.668 +/- 0.023
   * - maximum matching (bound)
     - 4.859 +/- 0.033
     - 5.995 +/- 0.023

The only change within a separable, input-first round-robin allocator that
lifts the figure is a second pass, in which inputs and outputs left without a
grant try again. It gains 0.18 with one packet per input and 0.53 with one per
input VC, but doubles the depth of the allocation path that must close in one
cycle with the credit loop. Moving the input pointer on every pick instead of
on use costs about 0.03.

Two conditions that the specification leaves open change the figure little.
A source that needs 5 cycles from a credit to its next flit, like the tile
itself, gives 4.361 +/- 0.014 with one packet per input and 5.110 +/- 0.026
with one per VC. A partner that returns credits after 1 cycle instead of 3
gives 4.719 +/- 0.018.

Class rule
~~~~~~~~~~

Stepping B, and stepping C with ``CLASS_RR`` at 0, offer no request-class VC
of an input while one of its response-class VCs is ready. Run with
``--class-rule priority`` (same seeds and lengths), the model gives 4.433 +/-
0.019 flits per cycle with one packet per input and 5.110 +/- 0.028 with one
per input VC, against 4.614 +/- 0.014 and 5.143 +/- 0.015 with round-robin
between the classes. The bench measures 5.06 in stepping A and 5.11 in
stepping B, so both rules meet the goal with the bench's source. The cause of
the larger loss with one packet per input was not studied.

What the cycle model leaves out: the config agent, link reset, the error flags
and the status counters. The config agent's slot in each output arbiter is
kept but never requests.

Message model
-------------

``link_protocol.m`` has two tiles and two endpoints. Tile 0 is the root. Its
port 0 is a down port to endpoint 2 and its port 1 a down port to tile 1.
Tile 1 has its up port 1 to tile 0 and a down port 0 to endpoint 3. Packets
from one endpoint to the other go up, turn down at tile 0 and go down. Each
endpoint sends management requests to the far tile's config agent, whose
response returns through the port the request came in on.

Each VC region holds 2 entries instead of 5, and two classes (request and
response) stand for the three. The snoop class takes no part of its own in
the protocol. Allocation is free: any input VC whose oldest flit can move may
move, so every order of grants is checked. Endpoints follow the same credit
and reset rules as a tile.

The model treats a message that its state does not expect as an error: a head
inside an open packet, a body flit with no open packet, a flit into a full
region, a credit that would lift a counter above its region size, and a
credit or flit from a partner in reset. It also checks that:

- on a link with no reset in progress, the counter, the flits in the
  partner's region and the credits in flight add up to the region size,
- packets of one VC between one pair of endpoints arrive in order,
- a poisoned packet has met a reset,
- every packet ends delivered, dropped by rule or hit by a reset, and every
  management request gets a response unless a reset hits it,
- no state is reached in which nothing can move before the fabric is empty.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - Run
     - Traffic
     - States
     - Time
   * - ``link_traffic``
     - per endpoint: a 2-flit response-class packet, a management read
     - 759,169
     - 45 s
   * - ``link_reset``
     - per endpoint: a 2-flit packet; each tile resets once
     - 2,318,447
     - 129 s
   * - ``link_agents``
     - per endpoint: three management requests to the far agent
     - 687,242
     - 43 s

Every run found no error, with Rumur's deadlock check set to stuttering. The
times are those of the verifier alone, on four threads.

The order check has nothing to compare in these runs, because no two packets
share a source, a class and a destination. A traffic run with a second data
packet per endpoint (``PACKETS`` 6) was stopped after 240 s and 3,670,000
states without an error, so it is not part of ``make model``.

The reset run covers the three cases of the link reset table. A tile may
reset alone, both tiles may be in reset together and leave one after the
other, or both may leave in the same cycle. A reset can fall at any point of
the traffic, including a packet half sent in each direction.

Decisions
~~~~~~~~~

The specification does not say the following, and the model had to.

- Flits cross a link with no delay. Credits and code changes are in flight
  until the receiving side takes them.
- The code replaces credits on the wire, so credits in flight when a tile
  enters reset are lost. The partner's counters go to full when the code ends
  anyway.
- A tile leaves reset only after its partners have seen its code, no flit or
  credit from them is still in flight toward it, and it has seen every code
  change from them. This stands for the minimum of 8 cycles of reset.
- The poisoned close marks the last flit in the region when there is one,
  and adds a flit otherwise. The added flit takes an entry that the partner
  never used. Its credit goes back at its grant, and the free-entry credits
  leave it out, so the counters balance (the conservation check holds).
- A reset marks every packet in flight as hit. Loss is then only checked for
  packets sent after it.

Findings
~~~~~~~~

The first reset run stopped on a credit wire overflow. Tile 0 left reset alone
while tile 1 was still in reset. Tile 1 then left reset before it had taken
the end of tile 0's code, so both tiles took the third case of the table.
Each set its counters to full and sent one credit per free entry, so both
counters went above 2. In the tile the same thing can happen when the two
codes end one cycle apart, because a tile sees its partner's code through its
input register one cycle late. The specification defines the cases by the
cycle in which each code ends but does not say how the tile compares them.
The model now releases a tile only after it has seen every code change of its
partners, and with that the reset run passes.

The specification also leaves open which cycle the free-entry credits count.
An entry that is freed by a grant between the end of the code and the first
free-entry credit must be credited exactly once. The message model takes the
count in one step, so it does not check this.

With ``AGENT_ANY_CLASS`` set, the agent serves management requests on any
class, as the plan did before the fix for management requests on response
VCs. Run with three such requests from each endpoint on the response class,
the model deadlocks (``make model-counterexamples``). Tile 0's agent waits
for a credit on the response VC to tile 1, whose region is full of requests
for tile 1's agent, and tile 1's agent waits for a credit held by requests for
tile 0's agent. With the specified route rule the same requests are dropped
and the run passes.

Allocation model
----------------

``allocation_loop.m`` is one tile cut down to two inputs, one output and two
VCs, with regions and downstream counters of 2 entries. Every rule firing is
one cycle, with nondeterministic sources. The registers follow the plan:
input register, buffer write, one allocation cycle that reads only the
registered credit available and free bits, then read, crossbar and output
registers. The grant computes the next counter, credit available and free
bits, and sets ``credit_out`` for the next cycle. A credit on ``credit_in`` is
registered and reaches the counter a cycle later. The partner returns each
credit 3 cycles after the flit, and the sources count ``credit_out`` credits
from the next cycle on. A head counts as a request only if its output VC is
free and has a credit. Input 1 sends single-flit packets on VC 0 only, which
still lets its heads meet those of input 0 on one output VC.

The model checks that no flit is granted without a credit, that no counter
or region overflows at either end, that an output VC is never held by two
packets, that packets do not interleave on an output VC, and that the credit
available bit always matches its counter. Two cover points show that a VC
sends back to back and that two heads want one output VC.

.. list-table:: Run of ``make model``
   :header-rows: 1

   * - Run
     - States
     - Time
     - Cover points hit
   * - ``allocation_loop``
     - 4,512,118
     - 66 s
     - back to back 124,590, two heads 1,951,268

With ``FREE_BESIDE_GRANT`` false, the free bit reaches the allocator one cycle
after the grant that claims the VC. The model then stops at once with an
output VC granted twice (``make model-counterexamples``). A head of input 0
takes VC 0, and in the next cycle the head of input 1 sees VC 0 still free
and takes it too.

What it leaves out, to finish in under five minutes: sequence numbers (flit
order within a VC is checked only by packet structure, since a region is a
FIFO), a liveness check, the config agent, drops, link reset, and more than
two inputs.

Testbench cases
---------------

Each counterexample and gap above gives one case for the testbench.

1. Reset both partners of a link, and release them with their codes ending
   one cycle apart, in both orders, then in the same cycle. Check that only
   the tile whose partner left reset first returns free-entry credits, and
   that every counter of the link ends at 5 with no credit error flag.
2. Release a partner from reset while a grant frees an entry of the input
   from that partner in the first cycles after its code ends. Check that the
   partner gets exactly 5 credits per VC in all.
3. Send two management requests on the response class to each of two
   neighbouring tiles (enough to fill the region of that VC). Check that every
   one is dropped and counted in ``DROP_COUNT``, and that requests on the
   request class that follow are answered.
4. Send 2-flit packets from two inputs to one output VC, the second head one
   cycle after the first head's grant. Check that the second head leaves only
   after the first packet's tail, and that no two packets interleave on the
   VC.
5. Drive the workload run with a packet waiting on every VC that each input
   uses, and report ``FIGURE flits_per_cycle`` with that source.
