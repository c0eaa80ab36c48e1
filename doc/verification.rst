Switch tile verification
========================

The switch tile is checked by one self-checking testbench, ``switch_tile_tb``,
written from the interface specification alone. The testbench surrounds the
tile with eight link partner models, one per port. Each partner sends packets
into the tile under the credit rules, takes the flits that the tile sends,
returns a credit for each one 3 cycles later and follows the link-reset
protocol in both directions. Like a neighbouring tile, a partner uses a credit
from the tile 5 cycles after it arrives and sends at most one flit per cycle,
taking its VCs with a credit in turn. A scoreboard with its own register model predicts
the route of every packet and checks every output in every cycle. The tile is
configured only through management packets, as a fabric manager would do it.

The same testbench checks the three steppings of the tile. Stepping B changes
two things. The input stage gives the response class priority over the
request class, and bit 16 of ``ERROR_FLAGS`` records a down-phase head that no
enabled down range takes. Stepping C keeps both and adds ``CLASS_RR``, bit 31
of ``MGMT_ID``, which turns the class priority off while it is 1. You tell the
testbench which stepping it faces with the ``+stepping`` plusarg, and the
register model and the class-order checks follow it.

Testbench parts
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/tile_packet.sv``
     - packet record: flits, pacing, route outcome, management response
   * - ``tb/tile_model.sv``
     - register model (``MGMT_ID`` with ``CLASS_RR`` of stepping C, route
       tables, counters, flags with the down-phase miss flag of steppings B
       and C), the class rule in force for each input-stage choice, route
       compute, expected management responses, pseudo-random source
   * - ``tb/link_partner.sv``
     - link partner: sending side with its credit counters, receiving side
       with its 5-entry buffer per VC, link-reset code in both directions,
       flits and credits that break the protocol on purpose
   * - ``tb/tile_scoreboard.sv``
     - flit tracking from input to output, output VC ownership, poisoned
       closing, management responses
   * - ``tb/switch_tile_tb.sv``
     - clock, reset, the ``dut`` instance and the runs

The bench files must be compiled in the order of the table, after the RTL and
the simulation models of the buffer macro and the clock gate.

Running the testbench
---------------------

The quickest way to build and run all twelve runs is the sign-off command's
bench step (``make bench``, or ``signoff run signoff/switch_tile_c.toml
--only design,bench`` for stepping C), which takes about 2.5 minutes. It
builds with Verilator, splitting the C++ and compiling it with ``-O1``. A
plain build as below is simpler, but the compiler needs about half an hour
for the one large file that it makes. Build the testbench and run it once for
each test::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module switch_tile_tb \
        -Mdir build/tb/obj sim/fakeregfile_32x46.v sim/ICGx1_ASAP7_75t_R.v rtl/*.sv \
        tb/tile_packet.sv tb/tile_model.sv tb/link_partner.sv tb/tile_scoreboard.sv \
        tb/switch_tile_tb.sv
    build/tb/obj/Vswitch_tile_tb +test=workload +period_ns=1.111

For stepping B, run ``make stepping-b-rtl`` first. It applies
``eco/stepping_b.patch`` to a copy of the RTL in ``build/stepping_b/rtl``.
Build with ``build/stepping_b/rtl/*.sv`` in place of ``rtl/*.sv`` and with
``-Mdir build/tb_b/obj``, and add ``+stepping=b`` to every run::

    build/tb_b/obj/Vswitch_tile_tb +test=mgmt +stepping=b +period_ns=1.111

For stepping C, run ``make stepping-c-rtl``, which applies
``eco/stepping_c.patch`` to a copy of the stepping B sources in
``build/stepping_c/rtl``, build with those, and add ``+stepping=c``.

The same file list runs in the team's four-state simulator, which gives the
same output line for line. The plusargs are:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run, from the table below
   * - ``+period_ns=P``
     - 1.111
     - clock period in ns (each half period is rounded to 1 ps)
   * - ``+seed=N``
     - 1
     - seed of the pseudo-random source
   * - ``+stepping=S``
     - ``a``
     - stepping of the RTL under test, ``a``, ``b`` or ``c`` (any other value
       fails the run)

A run prints a line for each step, an ``ERROR`` line with the cycle, the port
and the expected and seen values for each failed check, ``FIGURE`` lines, and
``BENCH PASS`` or ``BENCH FAIL`` last. It stops after 40 errors, and a watchdog
ends it after 40,000 cycles. Cycle numbers in the output count from the start
of simulation, one per clock period.

Runs
----

Every run starts with the tile and all partners leaving the power-up reset in
the same cycle, so both sides start with full counters.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does and checks
     - Design review finding
   * - ``workload``
     - Down ports 0 to 5 with disjoint ranges, up ports 6 and 7 with up table
       entries alternating between them. Each legal VC of each input always
       has a packet waiting, of 1 or 5 flits with equal chance, to an output
       chosen uniformly among those its phase allows. Inputs 0 to 5 use
       up-phase VCs, inputs 6 and 7 down-phase VCs. Flits out are counted over
       2,000 cycles after 300 cycles of warm-up. The run fails below 5.0 flits
       per cycle. Idle inputs hold their last flit, so the run also gives the
       activity for power.
     - R9
   * - ``latency``
     - Single flits between every legal pair of ports, 12 cycles apart, and
       two 5-flit packets. Each flit must leave exactly 5 cycles after it
       entered, and its credit must return exactly 3 cycles after it entered.
       A flit held by an empty counter must leave exactly 5 cycles after the
       credit that frees it.
     - none
   * - ``one_vc``
     - One VC streams into one output over 800 cycles: single-flit packets,
       5-flit packets, a stream turning down and a stream going up. Each must
       reach 0.625 flits per cycle.
     - R7, R8
   * - ``two_vc``
     - Two or three VCs of one input stream into one output over 400 cycles,
       with single-flit and 5-flit packets. Each must reach 1 flit per cycle.
     - R8
   * - ``routing``
     - Two table sets: overlapping ranges, a one-ID range, a disabled range,
       up entries on every hash value. Packets aimed at every output and at
       every range boundary, from inputs in their legal phase, with packets
       interleaved on two and on three VCs of one input. A third set makes
       ports 4 to 7 the down ports, with range 5 inside range 7, and sends
       packets from every input into ranges 6 and 7, one ID past each of their
       ends, as U-turns at ports 5, 6 and 7 and as down-phase heads outside
       every range, before the standard tables are restored. Every flit is
       checked for its port and its output VC, and every credit for its VC.
     - R2
   * - ``drop``
     - Empty tables, then each unroutable case: up entry naming a port with an
       enabled range, invalid entry, U-turn up and down, down phase outside
       every enabled range, ``MGMT_ID`` on other classes and on a 2-flit
       packet. Routable packets run beside them, and all 8 inputs drop a
       packet in the same cycle. ``DROP_COUNT`` is read back after each group.
     - R3
   * - ``mgmt``
     - Reset value, all-ones write and pattern write of every read-write
       register, writes to read-only registers, unknown opcodes, 13 unmapped
       addresses, ``MGMT_ID`` moved and a request to the old ID, requests on
       all six VCs with ``MGMT_ID`` inside an enabled range, five and then
       sixteen requests at once, ``FLIT_COUNT_p`` after traffic on every port.
       Next, the down-phase miss flag under the standard tables. Requests
       from above on VC 1, down U-turns on VCs 1 and 3, up U-turns, an
       invalid up entry and packets to ``MGMT_ID`` that the agent does not
       take must each leave bit 16 clear, and each starts from a clear flag.
       A misrouted head on VC 1 for a full VC is discarded as an input error
       and must set bit 16 as well as bit 14, without a drop. A 3-flit packet on
       VC 3 outside every range must be dropped, counted once and set the
       flag. A write of 0 to bit 16 and requests from above must leave it
       set, and a write of 1 must clear it. In stepping A bit 16 must read 0
       throughout. Last, heads whose DPID differs from ``MGMT_ID`` in exactly
       one bit are sent for all 12 bits from every input on VCs 0 to 5, with
       ``MGMT_ID`` at 0xFFF, 0x400 and 0x0A5 and exact requests among them,
       and after each ID no head may have reached the agent and
       ``DROP_COUNT`` and bit 16 must match the model.
     - R4
   * - ``credit``
     - Back-to-back use of one counter with a credit and a grant in the same
       cycle, a credit that lifts a full counter above 5 (it must be ignored,
       so the held output takes exactly 5 flits), credits with VC 6, 7 and 14,
       flits with VC 6 and 15, a flit for a full input VC, flag clearing by
       writing ones, and a clear that meets new errors. In one cycle every
       input also takes a single-flit head with an odd VC from 7 to 15 and a
       DPID outside every range, which must set its input error bit and
       return no credit. In stepping B these heads must also set bit 16.
     - none
   * - ``reset``
     - Tile reset with traffic in flight, a partner VC held full and a 5-flit
       packet half sent in each direction. Flits and credits are driven into
       the tile during reset and must be ignored. After reset the held VC must
       stay unused until the partner frees its entries, and a port restarted
       from free-entry credits alone must take exactly 5 flits.
     - R1
   * - ``link_reset``
     - Partner 3 resets with a packet half sent each way, and partner 5 resets
       while a management response waits for a credit on its port. The tile
       must close the incoming packet with a poisoned tail, drop and count the
       rest of the outgoing one, discard and count the response and free the
       agent. Then a tile reset in which partner 0 leaves reset first, partner
       1 leaves with the tile and partner 2 leaves after it. The run goes on
       with the reset edges: a tile reset in which the partner codes end 1, 2
       and 3 cycles before and after the tile's own and in the same cycle,
       repeated with each port the other way round. Each is followed by streams
       on one VC per input and on every legal VC. Partner 3 resets while four
       of its flits wait in input 3, and they are granted from 3 cycles before
       to 3 cycles after its code ends. Its 30 credits must come back in the 30
       cycles from 2 cycles after the end, with the credit of a later grant
       ahead of the free-entry ones. Partner 1 resets for exactly 8 cycles
       while a 5-flit packet streams to it, so that the last grant before the
       tile sees the code falls on each flit in turn. Partner 2 stays in reset
       for 400 cycles while the agent holds a response for it. Before it
       returns, a request on port 0 must be answered, traffic from port 0 must
       flow and the discarded response must be counted in ``DROP_COUNT``. The
       tile resets alone while partner 4 holds five responses and frees three
       from 3 cycles before to 3 cycles after the tile's code ends, so exactly
       three more responses may follow. Last, a tile reset of exactly 8 cycles
       while partner 7 keeps sending for 5 cycles after it sees the code.
     - R1
   * - ``first_cycle``
     - Partners 0 to 3 leave reset with the tile, partners 4 and 5 before it,
       6 and 7 do not reset. In the first cycle in which ``rst_n`` is sampled
       high, three management requests and two data flits enter the tile. The
       dropped data flits must return their credits exactly 3 cycles later,
       and every request must be answered. Traffic to every port follows.
     - R1
   * - ``all_vcs``
     - Every input uses all six VCs, whatever the phase of its link. All
       partners hold their entries until each of the 48 input VCs holds five
       flits, then random 1-, 2- and 5-flit packets run back to back on all
       VCs. Write and read-back of all-ones, all-zeros and alternating
       patterns from every port, and data and requests back to back on one
       VC. Single-flit packets back to back on each VC of each input in
       turn, to two down ports in turn, so that each head arrives as the
       packet before it leaves and must take a route of its own.
       Round-robin service at outputs 7, 0 and 3 with every other input
       contending. The class order at every input, described below. On
       every VC of input 0, four heads wait in the buffer behind a head
       that has no credit, in four batches moved on by one entry, so that
       every entry holds a stored head that goes up (VCs 0, 2 and 4) and
       one that turns or goes down, each to leave on the VC of its route.
       Partner 7 resets five times with 1 to 5 entries in use on its six
       VCs, the counts moved on by one VC each time, and must get exactly
       one credit for each free entry. Partner 2 resets while a 2-flit
       packet waits for its credits on every VC of the seven other inputs,
       each behind a packet of its VC that has left, and every waiting
       packet must reach it whole after the code. Partner 6 resets with a
       packet open on every VC, VCs 2 and 3 aimed at one down port, so that
       the head of one of them waits for the output VC with its flits still
       stored. Last, a tile reset with a response pending,
       in which partners 0 to 4 end their codes 2 and 1 cycles before,
       with, and 1 and 2 cycles after the tile.
     - none

Every run ends by draining the tile and reading back ``FLIT_COUNT_0`` to
``FLIT_COUNT_7``, ``DROP_COUNT`` and ``ERROR_FLAGS`` through management
requests, which must equal the register model. In stepping B the model sets
bit 16 for every head with an odd VC field whose DPID is not ``MGMT_ID`` and
lies outside every enabled down range, whether the tile accepts the head or
discards it as an input error, and clears it on a write with bit 16 set.
``drop``, ``routing``, ``reset``, ``link_reset``, ``first_cycle``, ``mgmt``
and ``credit`` send such heads, so their read-backs check the flag set. The
model is cleared with the tile at each tile reset, and flits that arrive
while the tile is in reset never reach it.

Class order
-----------

The class-order phase of ``all_vcs`` checks the order in which an input
grants its VCs when a request-class VC and a response-class VC are ready
together. Each VC that takes part goes to an output of its own. The partner of
that output first takes five flits and holds its entries, so the output has no
credit left. Then one flit is sent alone on a chosen VC of the input, so that
the input's round-robin pointer stands just past it. Last, five single-flit
packets wait on each VC. All the partners release their entries in the same
cycle, and each output then gets one credit a cycle for 5 cycles. Every VC
therefore stays ready until its flits are gone, and the input's flits must
leave one per cycle in the order that the allocation rules give. The
testbench computes that order and compares it with the order it sees.

The stepping B mask is placed in front of each input's own arbiter, so a
fault in it shows only at that input, and often only at some pointer
positions. The phase therefore checks every input, in five rounds. No two
inputs of a round share an output, because a partner returns one credit a
cycle and an input that loses an output to another input leaves its order.

The first round checks inputs 0 and 6:

.. list-table::
   :header-rows: 1

   * - Input
     - VCs and outputs
     - Last grant
     - Stepping A
     - Stepping B
   * - 0
     - VC 0 to port 3, VC 2 to port 6
     - VC 2 to port 7
     - 0 2 0 2 0 2 0 2 0 2
     - 2 2 2 2 2 0 0 0 0 0
   * - 6
     - VC 1 to port 1, VC 3 to port 2, VC 5 to port 4
     - VC 5 to port 0
     - 1 3 5 1 3 5 1 3 5 1 3 5 1 3 5
     - 3 5 3 5 3 5 3 5 3 5 1 1 1 1 1

In stepping B the request VC waits while the response VC is ready, and the
snoop VC still takes its turn with the response VC.

Rounds 2 and 3 check inputs 0 to 3 and then inputs 4 to 7 with VC 1 waiting,
and rounds 4 and 5 do the same with VC 0. In these rounds the last grant
before the release is a flit on VC 0 that goes up on output VC 0 (to port 7
from the even inputs and to port 6 from the odd ones). No round holds that
output VC. VC 1 then comes first in round-robin order, and VC 0 comes last.
Each input waits once behind VC 2 alone and once behind VC 3 alone:

.. list-table::
   :header-rows: 1

   * - Input
     - Rounds 2 and 3
     - Rounds 4 and 5
   * - 0
     - VC 1 to port 3, VC 3 to port 4
     - VC 0 to port 5, VC 2 to port 6
   * - 1
     - VC 1 to port 5, VC 3 to port 0
     - VC 0 to port 4, VC 2 to port 7
   * - 2
     - VC 1 to port 1, VC 2 to port 6
     - VC 0 to port 0, VC 3 to port 3
   * - 3
     - VC 1 to port 2, VC 2 to port 7
     - VC 0 to port 1, VC 3 to port 2
   * - 4
     - VC 1 to port 0, VC 3 to port 1
     - VC 0 to port 2, VC 2 to port 6
   * - 5
     - VC 1 to port 2, VC 3 to port 3
     - VC 0 to port 3, VC 2 to port 7
   * - 6
     - VC 1 to port 4, VC 2 to port 7
     - VC 0 to port 0, VC 3 to port 1
   * - 7
     - VC 1 to port 5, VC 2 to port 6
     - VC 0 to port 4, VC 3 to port 5

With r for the response VC of the input, the orders are:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Stepping A
     - Stepping B
   * - 2 and 3
     - 1 r 1 r 1 r 1 r 1 r
     - r r r r r 1 1 1 1 1
   * - 4 and 5
     - r 0 r 0 r 0 r 0 r 0
     - r r r r r 0 0 0 0 0

Class rule of stepping C
------------------------

With ``+stepping=c`` the model keeps ``CLASS_RR`` and, for each change of it,
the first input-stage choice that uses the new value. That choice is E + 1,
where E, the agent's execution cycle, is 2 cycles after the request's own
credit on ``credit_out_N``. The testbench times a management request when it
is alone on its VC, so that the next credit of that VC is its own. Where E
can't be seen, the new value is taken as certain only from 3 cycles before
the response, and a class-order check in that window fails as a bench error
instead of guessing. Each class-order round also checks the cycle of every
flit (3 cycles after its choice) and the VC order and cycles of the credits on
``credit_out_N`` (1 cycle after the choice).

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it checks
   * - reset value and read-back
     - ``mgmt``
     - ``MGMT_ID`` reads 0x00000FFF after reset, then each of 0x80000FFF,
       0xFFFFFFFF, 0x7FFFFFFF, 0x00000123, 0x80000123 and 0x00000FFF is
       written and read back with bits 30 to 12 at 0
   * - both settings at every input
     - ``all_vcs``
     - the five class-order rounds with the bit at 1, after all-ones writes
       that read back as 0x80000FFF, and again at 0 after a write of
       0x00000123 as stepping B firmware makes it (R19)
   * - switched in mid-traffic through a quiet input
     - ``all_vcs``
     - the bit goes from 0 to 1 through port 7 while inputs 0, 1 and 2 run
       their class order, and back through port 2 while inputs 3, 5 and 6
       do. Each input's choices before E + 1 follow the old rule and those
       from E + 1 the new one, and the response leaves at E + 4
   * - write held behind the response class
     - ``all_vcs``
     - a write on input 4 arrives as its VCs 2 and 3 become ready. Its credit
       must come exactly one cycle after the last response-class credit of
       that input, and inputs 1 and 2 must change rule at E + 1 (R21). With
       the bit at 1 the same write takes its round-robin turn between the
       credits of VCs 2 and 3
   * - first cycle after reset
     - ``first_cycle``
     - after a tile reset, a write of the bit on port 2 and a read of
       ``MGMT_ID`` on port 3 arrive in the first cycle. The read returns the
       value that the order of their credits gives, a read behind the write
       returns 0x80000FFF, and the next class-order round is round-robin
   * - tile reset
     - ``reset``
     - with the bit at 1 and the order round-robin, a tile reset in
       mid-traffic leaves ``MGMT_ID`` at 0x00000FFF and stepping B's order
   * - partner resets
     - ``link_reset``
     - a partner reset in mid-packet leaves the bit at 1. A write whose
       response waits for a credit on port 5 is discarded by that partner's
       reset, adds 1 to ``DROP_COUNT``, and still sets the bit
   * - write granted during its port's code
     - ``link_reset``
     - a write of the bit enters port 5 one cycle before partner 5's code
       starts. No credit appears for it, ``DROP_COUNT`` rises by 1, a read
       through port 1 returns 0x80000FFF, and the class order after that
       read's E + 1 is round-robin (R23)
   * - write waiting while the bit goes to 0
     - ``all_vcs``
     - with the bit at 1, a write on input 4 waits for the agent while
       another write through port 7 clears the bit. The waiting write is then
       held until the cycle after input 4's last response-class credit, and
       inputs 1 and 2 change rule at its E + 1 (R26)

Steppings A and B run these cases of the review too, with their own
expectations:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it checks
   * - unlisted bits written as 1
     - ``mgmt``
     - ``MGMT_ID`` written with 0xFFFFFFFF reads 0x00000FFF in steppings A
       and B and 0x80000FFF in stepping C. In stepping C, 0x80000123 reads
       back in payload [79:48] with status 0x81 (R27, R28)
   * - poisoned requests
     - ``mgmt``
     - a poisoned write and read of ``DOWN_RANGE_7`` are executed, with
       status 0x82 and 0x81 and responses without poison
   * - head without tail to ``MGMT_ID``
     - ``link_reset``
     - a head on VC 0 to ``MGMT_ID`` gets no response and adds exactly 1 to
       ``DROP_COUNT``, whether its tail comes 20 cycles later or a partner
       reset closes the packet
   * - response at the code's edge
     - ``link_reset``
     - partner 5's code starts in the cycle of the response's grant, or one
       or two cycles before it. The response is sent and not counted when
       the tile first sees the code after the grant, and discarded and
       counted otherwise (R24)

Every stepping C check was seen to fail on a bad input. Run against stepping
B's RTL, which ignores bit 31, ``mgmt``, ``reset``, ``link_reset``,
``first_cycle`` and ``all_vcs`` fail, for example::

    ERROR cycle 1475: MGMT_ID reads 00000fff after all-ones writes, CLASS_RR 1, expected 80000fff
    ERROR cycle 4316: input 0 granted its VCs in the order 2 2 2 2 2 0 0 0 0 0, expected 0 2 0 2 0 2 0 2 0 2

With a copy of the model that takes the new value one cycle early (from E) or
one cycle late (from E + 2), ``all_vcs`` fails at the switch in mid-traffic,
for example ``input 0 granted its VCs in the order 3 3 3 3 1 3 1 1 1 1,
expected 3 3 3 1 3 1 3 1 1 1``. Each of the review's cases was seen to fail on
a bad input as well: run against the wrong stepping's RTL, with a copy of the
model that takes a poisoned request or a head without tail for something
else, or with the partner's code moved by one cycle.

The first wording of the discard window said that a response granted in the
first cycle in which the tile sees the code is still sent. Its case failed in
every stepping, because the tile never grants a response in that cycle. The
specification was corrected to the design, which every released stepping
shares, and the case now checks the corrected rule.

The 1 GHz grade
---------------

The grade keeps stepping C's function cycle for cycle, so the testbench of
release 1.1 runs on it unchanged, with ``+stepping=c``. The testbench is
locked for the grade's work: a run that failed on the grade would stay in as
a listed miss, and no run was changed or added for it. The grade's RTL is
the copy in ``build/grade_1ghz/rtl`` that ``make grade-rtl`` makes, stepping
C's patched RTL with the grade's own patch applied (none at present), and
``design_1ghz.json`` names it.

.. code-block:: sh

   make grade-rtl macro-views
   signoff run signoff/switch_tile_1ghz.toml --only lock,design,bench

CI runs the same as ``ci-bench-1ghz``. The grade's whole sign-off run adds
coverage, mutants and the twelve runs on its routed netlist. Every figure
and check of the sections above applies to the grade as to stepping C.

The compact derivative builds stepping C's patched RTL with no change, so it
shares ``design_c.json`` with stepping C, and its whole sign-off runs the
locked testbench with ``+stepping=c`` on that RTL and on its own routed
netlist, with coverage and mutants. CI runs the RTL runs as ``ci-bench-c``,
because the RTL is the same. No run was changed or added for the compact.

The route compute patch that was tried for the grade and withdrawn (Runs,
Route compute at 1.000 ns) passed the twelve runs, with 100% of lines and
branches covered and 27 of 30 mutants caught. Its new survivor, a bit of
port 2's limit compare for range 7, would need a head to 0x7F0 to 0x7FF on
port 2, which the routing run does not send.

Checks made in every cycle
--------------------------

The scoreboard and the partners check each output in every cycle of every run.
Each flit carries a unique tag in payload bits [127:96], so the scoreboard
finds the flit that was sent in.

* A valid flit on ``flit_out_N`` was sent in, leaves on the port that the
  route tables give, carries the output VC of its route in [133:130], and has
  its payload, head, tail, poison and QoS unchanged.
* Flits of one input VC leave in the order in which they entered, none is
  lost or duplicated, and an output VC carries one packet from head to tail.
* A flit is sent only on a credit that the partner returned at least 5 cycles
  earlier, so a counter that counts one too high is found.
* Credits on ``credit_out_N`` never lift the partner's counter above 5 and
  carry VC 0 to 5. ``credit_out_N`` is 0 in a cycle without a credit.
* No flit is sent to a partner VC whose five entries are all in use,
  whatever the partner's credit count.
* Packets follow each other whole on each VC of ``flit_out_N``. A body or
  tail flit needs an open packet, and a head needs none.
* After either end's link-reset code ends, no flit appears on the port for
  4 cycles and no credit for 2. The tile sees the end a cycle late, so
  anything sooner was granted before it saw the end.
* Every reset that the bench drives lasts at least 8 cycles, both ``rst_n``
  low and each partner's code.
* While ``flit_out_N`` is idle its other bits hold the last flit sent on the
  port. This is checked from the first flit on, also during reset.
* During reset every ``credit_out_N`` carries the link-reset code from the
  cycle after ``rst_n`` is sampled low to the cycle in which it is sampled
  high, and no flit is valid.
* Management responses are checked bit for bit against the register model,
  and each must come back on the port and VC that the request implies.
* In ``all_vcs``, while n inputs keep one output busy, no input waits for
  more than n - 1 flits of the others between two of its own.
* No control output is unknown after the first reset.

Figures
-------

The runs print these figures, which sign-off takes from the output.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Specification
   * - ``flits_per_cycle``
     - ``workload``
     - at least 5.0
   * - ``latency_cycles``
     - ``latency``
     - 5 (limit 7)
   * - ``one_vc_flits_per_cycle``
     - ``one_vc``
     - 0.625
   * - ``two_vc_flits_per_cycle``
     - ``two_vc``
     - 1.0
   * - ``cycles``
     - every run
     - simulated cycles

Results
-------

All twelve runs were built with Verilator 5.046 and run against the stepping
A RTL without ``+stepping``, against the stepping B RTL with ``+stepping=b``
and against the stepping C RTL with ``+stepping=c``. On the testbench of
release 1.0 every run passed in steppings A and B with seeds 1 to 7. The
stepping C cases passed with seeds 1 to 7 in the four-state simulator before
the review's cases were added, and those cases were run with seed 1 only.
With seed 1 the four-state simulator gives the same output line for line,
except in ``routing``, whose cycle numbers part from the drain after the cases
inside ranges 6 and 7 on; both simulators pass it. The twelve runs of one
stepping take about 1.5 s in Verilator and 5 s in the four-state simulator, of
which ``link_reset`` and ``all_vcs`` take most. Sign-off's bench step passes
all 15 of its items for each stepping (``signoff/switch_tile.toml``,
``signoff/switch_tile_b.toml`` and ``signoff/switch_tile_c.toml``).

The cycle counts below are those of sign-off's bench step (run ``review_cases``).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, stepping A
     - Cycles, stepping B
     - Cycles, stepping C
     - Figure
   * - ``workload``
     - 2,640
     - 2,643
     - 2,643
     - 5.06 flits per cycle in stepping A, 5.11 in steppings B and C
   * - ``latency``
     - 1,037
     - 1,037
     - 1,037
     - 5 cycles, credit 3 cycles, credit to flit 5 cycles
   * - ``one_vc``
     - 3,924
     - 3,924
     - 3,924
     - 0.625 flit per cycle
   * - ``two_vc``
     - 1,820
     - 1,820
     - 1,820
     - 1.000 flit per cycle
   * - ``routing``
     - 1,729
     - 1,768
     - 1,768
     -
   * - ``drop``
     - 358
     - 358
     - 358
     -
   * - ``mgmt``
     - 3,365
     - 3,370
     - 3,533
     -
   * - ``credit``
     - 1,027
     - 1,027
     - 1,027
     -
   * - ``reset``
     - 832
     - 844
     - 1,013
     -
   * - ``link_reset``
     - 6,065
     - 6,053
     - 6,687
     - free-entry credits from 2 cycles after the code ends, one in every cycle
   * - ``first_cycle``
     - 631
     - 662
     - 1,037
     -
   * - ``all_vcs``
     - 6,629
     - 6,630
     - 7,635
     - at most 6 other flits between two of one input, with 7 contending

Every stepping B check but one was seen to fail (see Limits). The stepping A
RTL run with ``+stepping=b`` and the stepping B RTL run without it fail the
same checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks that fail with the wrong stepping
   * - ``mgmt``
     - bit 16 after the misrouted head for a full VC, after the down-phase
       miss, after the write of 0, after the requests from above, after
       the miss on VC 5 and after each group of near misses, and the final
       read-back
   * - ``credit``
     - bit 16 after the bad VC fields, and the ``ERROR_FLAGS`` read-backs
       that follow until the flags are cleared
   * - ``drop``, ``routing``, ``reset``, ``link_reset``, ``first_cycle``
     - the ``ERROR_FLAGS`` read-backs
   * - ``all_vcs``
     - the class order at every input, in every round

The checks that bit 16 stays clear, or is cleared, can only fail on a tile
that sets or keeps it wrongly. They were run with ``+stepping=b`` against
copies of the stepping B RTL with one fault each, kept in a build folder:

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - First failing check
   * - ``MGMT_ID`` not excluded
     - ``mgmt``, requests on VC 1 from ports 6 and 7
   * - flag on every down-phase drop
     - ``mgmt``, down U-turns
   * - flag on every up-phase drop as well
     - ``mgmt``, up U-turns and an invalid up entry
   * - flag on an accepted head only (the earlier rule)
     - ``mgmt``, misrouted head for a full VC, and ``credit`` after the odd bad VC fields
   * - any write to ``ERROR_FLAGS`` clears bit 16
     - ``mgmt``, write of 0 to bit 16
   * - bit 16 never cleared
     - ``mgmt``, write of 1 to bit 16
   * - snoop VCs held back with the request VCs
     - ``all_vcs``, input 6 order 3 3 3 3 3 5 1 5 1 5 1 5 1 5 1
   * - only VC 2 holds the request VCs back
     - ``all_vcs``, input 6 order 1 3 5 1 3 5 (round-robin)
   * - VC 0 of input 5 offered to its arbiter without the mask
     - ``all_vcs``, input 5 order 2 0 2 0 2 0 2 0 2 0 in round 5

In ``link_reset`` the tile still grants a flit to a partner in the first
cycle in which its input register holds that partner's code. The flit reaches
the partner 4 cycles into the code, within the 5 cycles that the
specification allows.

The sign-off mutant check (``signoff run CONFIG --only
lock,design,bench,coverage,mutants``) catches 28 of the 30 mutants drawn over
all modules and 18 of the 20 in control logic in stepping A (run
``mutants_respin``), and 28 of 30 and 19 of 20 in stepping B (run
``mutants_respin_b``), with the class order at every input. Before the stored
heads, the routes back to back, the five partner 7 resets and the waiting
heads on every VC were added to ``all_vcs``, stepping A gave 26 of 30 and 17
of 20 (run ``signoff_respin``) and stepping B 26 of 30 and 18 of 20 (run
``signoff_respin_b``). The same runs cover every line and branch of the
stepping A RTL, and 509 of 512 lines and 163 of 164 branches of the stepping
B RTL. With VCs 2 and 3 of the partner 6 reset aimed at one port (run
``bench_close_mark``) the mutant counts stay the same, and every line and
branch of both steppings is covered. With the stepping C cases and the
review's cases (run ``review_cases``), every line and branch of each stepping
is covered (517 lines and 167 branches in stepping C), and the mutant check
catches 28 of 30 and 18 of 20 in stepping A, 28 of 30 and 19 of 20 in
stepping B and 28 of 30 and 18 of 20 in stepping C. Stepping C's survivors
are stepping A's four, and none of the 50 mutants drawn lies in change 3's
logic, so the failing runs on the wrong stepping's RTL above are the evidence
for it. The survivors are listed under Limits.

Limits
------

The scoreboard predicts routes, not cycles, so it does not check the order
between inputs or the rule that a round-robin pointer moves only on use.
Fairness is checked only in the contention phase of ``all_vcs``, where every
contender always has a flit and a credit, so the order must be a strict
rotation. The order between the VCs of one input is checked only in the
class-order phase, with single-flit packets and a pointer set by a grant. The
specification does not give the pointer after reset, so the first grants
after a reset are not checked for their order. Exact cycle
counts are checked only in ``latency``, for the first-cycle credits, for the
credits after a partner code in ``link_reset`` and for the one flit per cycle
of the class order.

After a partner reset, the free-entry credits are checked for their number,
their VC and the earliest cycle of the first. Only ``link_reset`` checks, on
port 3, that they then come in every cycle and let the credit of a grant go
first. Flits on the port are accepted for 5 cycles after the partner's code
starts, and credits for 4.

A credit that the tile sends twice while the partner still has flits of that
VC in the tile is not found when it arrives. The partner then sends one flit
too many, which the tile discards, and the run fails later on the lost flit or
on the input error flag.

A table write beside a routed head, which the specification leaves free, is
avoided, because every table is written before traffic. Every status read is
made with the tile drained, so the cycles from which a read includes an event
(Switch tile interface, section Registers) are not exercised.
A response is discarded by a partner reset only in the case where it already
waits for a credit. Counter wrap at 2\ :sup:`32`, scan shift and a
``+period_ns`` other than the functional clock are not exercised.

Four mutants survive in stepping A. Bit 22 of ``FLIT_COUNT_7`` (23) needs
2\ :sup:`22` flits on one port. No port can see the other three:

* The mark of an added closing tail on input 6 (17). Marking a flit can
  only set its poison bit, and the specification already gives every added
  closing tail poison, with tail set and payload, head and QoS 0, so the
  flit that leaves is the same with and without the mark.
* The config agent's ``awaiting`` flag without reset (93). It covers the
  wait between taking a request from its buffer and reading its payload,
  which reaches the agent only in the second cycle after the take. A tile
  reset ends every take in flight, so after a reset a payload comes only
  behind a new take, which sets the flag anyway, and a flag left set by a
  reset or at power-up lets no payload in.
* The stored down flag of one entry of input 0 VC 3 (101). It is never
  written and keeps its start value, which the mutant check sets to all
  ones. VC 3 is a down-phase VC, and a down-phase head never turns up, so
  every head stored there needs that value. From a start of zeros the
  stored heads of ``all_vcs`` find it, as a head that leaves on VC 2.

In stepping B, 17, 23 and 101 survive for the same reasons. Sign-off sets
93 aside there by rule, without proof, and draws another control mutant in
its place. In stepping C the same four survive, for the same reasons. The route of a head written to input 6 VC 2 as the flit before it
leaves (90) was caught in stepping A only by chance in the random load, and
survived it in stepping B; the routes back to back of ``all_vcs`` catch it in
both.

Before release 1.0, no stepping B run reached the branch of
``input_unit.sv`` that marks the newest stored flit of a packet that a partner
reset closes (coverage 99.4%). Stepping A reached it only by chance, because
two packets of input 6 drew the same output VC. The testbench draws its
targets and the noise on idle inputs from one random sequence, and the
stepping B priority changes the grant order from the first loaded phase on,
so every later target differed. The partner 6 reset of ``all_vcs`` now aims
VCs 2 and 3 at one down port, and both steppings reach the branch (run
``bench_close_mark``).

The class order assumes that a round-robin arbiter gives the highest priority
to the VC after the last one granted, counting up. The specification says
only round-robin. Input 0 depends on the last grant going lowest, and input 6
also on the direction. In stepping B a response stream that never ends holds
back the request VCs of its input for ever. The specification sets no bound,
and the testbench checks none. The rule that the class-order flits leave one
per cycle was not seen to fail.

The down-phase miss flag is read back after the tile has drained, so the
cycle in which it is set is not checked. A clear that meets a new miss in the
same cycle is not exercised for bit 16 (``credit`` does it for bit 0).
