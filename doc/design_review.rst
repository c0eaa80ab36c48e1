Switch tile design review
=========================

The switch tile plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets.
Each row below is a fault shown by a failing case, with the fix now specified
in "Switch tile interface" and "Switch tile implementation plan", and the
test or run that covers it. A row is closed when that test or run passes.
The bench runs belong to the testbench ``switch_tile_tb``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - The tile resets alone while its partner holds four of its flits on
       one VC. It comes back with that counter at 5 and overruns the
       partner's region. A packet cut in mid-transfer leaves the partner's
       VC open for good, and a credit caught in the input register lifts a
       counter to 6.
     - high
     - In reset the tile sends the link-reset code (valid, VC 15) on every
       ``credit_out``. The partner holds its counters at 0, drops the rest of
       its packets to the tile and closes packets from it with a poisoned
       tail. A tile leaving reset alone starts at 0, and its partner returns
       one credit per free entry. Valid bits reset ("Switch tile interface", Link reset).
     - Message-protocol Murphi model with a one-sided reset. Bench runs
       ``reset`` (a partner VC full and a packet half sent in each direction)
       and ``first_cycle``.
   * - R2
     - A request turning down at port 3 is allocated output VC 1 but leaves
       with VC 0. The partner's VC 0 overflows and VC 1 runs dry after five
       flits.
     - high
     - The output VC is registered with the grant and drives bits [133:130]
       at the output register ("Switch tile interface", Route compute).
     - Bench run ``routing``, with flits turning down and the VC of every
       flit and credit checked.
   * - R3
     - A root tile with no up port, or an up-table entry that names a down
       port, sends an up-phase flit back and forth between two tiles until
       VC 0 deadlocks.
     - high
     - Up-table entries carry a valid bit, reset invalid. An invalid entry,
       an entry naming a port with an enabled down range, or an output equal
       to the arrival port makes the packet unroutable, and it is dropped and
       counted.
     - Bench run ``drop``: empty up table, entry naming a down port, U-turn.
   * - R4
     - Management requests sent on response-class VCs to two neighbouring
       tiles deadlock both agents, each waiting for a credit that the
       other's requests hold.
     - high
     - Only single-flit request-class packets addressed to ``MGMT_ID`` go to
       the agent. Any other packet with that DPID is dropped and counted
       ("Switch tile interface", Route compute).
     - Message-protocol Murphi model with two agents. Bench run ``mgmt``,
       sending to ``MGMT_ID`` on every class.
   * - R5
     - At ``NUM_VC`` = 12 each VC gets 2 entries instead of 5, two packets of
       one input VC can take VCs 0 and 6 and overtake each other downstream,
       and stepping B change 1 needs 56 gates against 30.
     - medium
     - ``NUM_VC`` is held at 6. The cell count at 6 is recorded, and the
       planned size is corrected if it is far from 48,000.
     - First synthesis cell count record in runs/. Change 1 gate count in
       the stepping B record.
   * - R6
     - Stepping B change 2 as first written sets the flag on every management
       request from above (down phase, DPID equal to ``MGMT_ID``, outside
       every range).
     - medium
     - The flag is set only when a down-phase packet is dropped because its
       DPID lies outside every enabled down range ("Switch tile implementation plan", Stepping B).
     - Stepping B bench run: reads from above leave the flag clear, and a
       misrouted down-phase packet sets it.
   * - R7
     - Single-flit packets back to back on one VC. Each head's VC allocation
       waits for the previous tail's grant, so the VC carries 0.5 flit per
       cycle.
     - medium
     - VC and switch allocation in one stage, speculative for heads, both
       separable, input-first and round-robin ("Switch tile implementation plan", Allocation and credit
       loop).
     - Bench run ``one_vc``. Python cycle model. Allocation-loop Murphi
       model.
   * - R8
     - Between two tiles the credit loop is 10 cycles against 5 credits, so
       one VC carries 0.5 flit per cycle.
     - medium
     - The credit is returned from the switch grant, which makes the loop 8
       cycles. "Switch tile interface", section Latency and throughput,
       states 0.625 flit per cycle for one VC and 1 for two or more, with the
       partner turnaround that this assumes. No requirement changed.
     - Bench runs ``one_vc`` and ``two_vc`` against those figures.
   * - R9
     - A cycle model of the first plan gave 4.99 to 5.15 flits per cycle
       against the target of 5. A bench that drives both phases on every
       input would overstate the figure.
     - medium
     - The fixes of R7 and R8, and round-robin pointers that move only on
       use. The bench drives each input only in its legal phase, with
       partners at the tile's own turnaround. The Python model must show the
       target before RTL freeze.
     - Bench run ``workload`` (``FIGURE flits_per_cycle``, at least 5.0).
       Python cycle model.
   * - R10
     - A 10 um port strip holding 2,288 scan flops, 2,288 port buffers and
       route compute is 80 to 95% full before hold buffers and the clock
       spine.
     - medium
     - Route compute and the route tables move into channel 0. The strip is
       sized from its contents at no more than 60% (12.96 um, 54% by the
       plan's estimate). Input registers are clocked at or before the mean
       arrival, outputs at or after it.
     - Placement density map record in runs/. Floorplan target script
       (scripts/check_floorplan.py).
   * - R11
     - The count of wires over macro column 0 left out addresses, credits
       and route bits (about 218 per row), and the config agent's rows could
       reach 620 to 856 wires against about 740 tracks.
     - medium
     - The plan counts every net crossing each column per row (259 of 340
       free tracks at column 0, estimate). Route tables and response muxes
       sit west of column 0, and the agent's buses are spread over all eight
       rows.
     - Global-route overflow map record in runs/.
   * - R12
     - On a 28 um spare grid the centre of a square is 19.8 um from its
       clusters, and a legalization shift of 0.6 um breaks the 20 um reach.
     - medium
     - Grid lines at most 24 um apart (14.25 um on the frozen RTL),
       clusters fixed before global placement and clear of the macros.
     - Spare-cell reach script (scripts/check_spares.py) on a 1 um grid,
       which must be seen to fail on a 30 um grid.
   * - R13
     - Feeding the grid over every M9 strap reads a few tenths of a percent
       and hides the drop, while the macros alone draw 1.9 W/mm2.
     - medium
     - The grid is fed only at the assumed bump sites, a 50 um grid per rail
       with VDD and VSS offset by 25 um, as stated in "Switch tile
       integration notes". The 3% then covers the whole drop from the bumps.
     - ``signoff ir`` with ``power.sources`` at the assumed bump sites.

The review also recomputed these and found them sound: the west pin count
against the M4 and M6 tracks, the flit fields (138 = 3 x 46), uncontested
latency within 7 cycles, no buffer entry rewritten before it is read, the
phase of the agent's reply, per-flow order under the up-route hash, the early
macro clock branch against the macros' 50 ps hold, the port register skew
bar, the read path (an estimate, because it rests on the typical-only macro
model) and 16 scan chains at 100 MHz.

A later change to the architecture is reviewed the same way and adds its rows
here.

Second review
-------------

A second reading of the plan against the requirements worked the cases below
through the link reset and the power plan. The first four were already settled
by the specification, and each now has a directed case in the bench. The fifth
held, and the integration notes now fix the tile's alignment to the bumps.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R14
     - Two tiles leave reset one cycle apart. If each judges the order of the
       two code ends differently, one starts full while the other also
       returns free-entry credits, and a counter reaches 10 for 5 entries.
     - high
     - Each tile compares the partner's code, seen through its input
       register, with its own code delayed by the same register, so both ends
       judge the same order and take complementary rows of the table
       ("Switch tile interface", Link reset).
     - Bench run ``link_reset``: partner codes ending 1, 2 and 3 cycles
       before and after the tile's own, both ways, then full streams with no
       error flag.
   * - R15
     - A live tile drains its partner's old flits while the partner leaves
       reset. The credits of the last grants arrive as ordinary credits and
       are counted again among the free-entry credits.
     - high
     - While the tile sees the partner's code it sends no credit. The
       free-entry count takes every entry freed up to the cycle in which the
       code ends, and only later grants return their own credit.
     - Bench run ``link_reset``: grants swept from 3 cycles before to 3
       cycles after the code ends, 30 credits in 30 cycles, and the mirror
       case with the tile reset alone.
   * - R16
     - A reset of 4 cycles lets flits granted before the partner saw the
       code arrive after the tile has left reset. They are stored as orphans
       and the free-entry credits overrun the region.
     - high
     - ``rst_n`` must stay low for at least 8 cycles, which covers the 5
       cycles in which granted flits can still arrive ("Switch tile
       interface", Link reset, and the integration notes).
     - Bench assertion on every reset length. Bench run ``link_reset``:
       partner codes and a tile reset of exactly 8 cycles in mid-packet.
   * - R17
     - A neighbour held in reset keeps the agent's response from leaving.
       The agent serves one request at a time, so management requests on
       healthy ports wait, and ordinary requests queue behind them.
     - medium
     - A response whose port sees the link-reset code is discarded and
       counted in ``DROP_COUNT``, and the agent becomes free ("Switch tile
       interface", Config agent).
     - Bench run ``link_reset``: partner 2 held in reset for 400 cycles
       while port 0 is served.
   * - R18
     - The drop was signed off at one bump alignment, but the tile's position
       on the 50 um bump grid was not fixed. A copy at another offset gets
       fewer bumps on its straps and longer paths to them.
     - medium
     - Every copy is placed in orientation R0 at an origin fixed modulo
       50 um against the VSS bump grid, the alignment of the sign-off feed
       points (integration notes, Power).
     - Sign-off ``ir`` at the stated alignment, and one run at a 25 um
       offset that shows the change (Runs, Static IR drop).

Stepping C review
-----------------

The plan of stepping C ("Switch tile implementation plan", section Stepping
C) was reviewed against the requirements before its specification was fixed.
The review worked the form of the bit, its gate count on the stepping B
netlist and the path of the write that sets it. The three faults below set
the bit's meaning, its place and the way its timing is stated, and a fourth
row fixes the runs that steppings A and B are compared with.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R19
     - With the bit meaning "class priority on" and resetting to 1, firmware
       written for stepping B, which writes 0 to unlisted bits (for example
       ``MGMT_ID`` = 0x00000123), turns stepping C back to round-robin, and a
       read of ``MGMT_ID`` after reset gives 0x80000FFF against stepping B's
       0x00000FFF.
     - high
     - The bit means round-robin between classes. Its reset value 0 keeps
       stepping B's rule, and every register reads as in stepping B after
       reset.
     - Bench runs ``mgmt`` and ``all_vcs`` with ``+stepping=c``: ``MGMT_ID``
       reads 0x00000FFF after reset, and a write of 0x00000123 keeps
       stepping B's class order at every input.
   * - R20
     - A register of its own needs a write strobe and a 16-bit address
       compare rebuilt from flop outputs, because the frozen netlist keeps
       few agent nets. That is at least 24 gates, and with hold, read-back
       and the 0xE0 status of an unmapped address over 30, found only after
       the specification is fixed.
     - high
     - An unused bit of ``MGMT_ID``, a read-write register, written through
       that register's own write strobe. The gates were counted on the
       stepping B netlist before the specification was fixed: 10 gates and
       one flop.
     - ``make stepping-c-trial`` on the routed stepping B database, then
       ``make check-eco-counts`` on the changed layout.
   * - R21
     - The write travels on a request-class VC, which the rule holds back
       while a response-class VC of its input is ready. With inputs 5, 6 and
       7 loading output 2 and input 6 sending responses on VC 3 without a
       gap, a write on input 6 is never taken, so the cycle from which the
       write takes effect has no bound and a mid-traffic test can hang.
     - high
     - The specification states that the write waits behind ready
       response-class VCs of its own input and counts the effect from the
       agent's execution (E + 1). The integration notes tell software to
       write the bit before traffic or through an input without
       response-class load.
     - Bench run ``all_vcs`` with ``+stepping=c``: the bit switched through
       quiet ports 7 and 2 in mid-traffic, and a write on input 4 held until
       the cycle after its input's last response-class credit.
   * - R22
     - The testbench changed after release 1.0 (stepping B coverage went
       from 99.4% to 100%), so the 1.0 runs are not the figures that
       steppings A and B must repeat.
     - low
     - Steppings A and B are compared with the runs on the current
       testbench, ``close_mark_release_a`` and ``close_mark_signoff_b``.
     - Clean ``make signoff`` of all three steppings.

Once the specification and plan of stepping C were written, a reviewer given
only the requirements and those documents worked cases through them: sends
back to back on one VC across a write of the bit, a write during a link reset,
the bit against a status read, and resets in mid-traffic. The faults found
follow. Back-to-back sends, the cycle E against the pipeline, the status
reads, the tile's own reset, the gate count, scan and the reset values held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R23
     - A write granted while the tile sees its port's link-reset code sends
       no credit, so its E, which the specification gives from that credit,
       can't be seen, and a check of the new rule has no start.
     - medium
     - The specification states that E can't be seen in that case and that a
       later read of ``MGMT_ID`` through another port shows the bit, with the
       new rule in force from that read's E + 1. Link reset now states which
       grants send no credit.
     - Bench run ``link_reset`` with ``+stepping=c``: a write of the bit
       granted during a partner's code, then a read through another port.
   * - R24
     - The window in which the agent's response is discarded had no cycle
       bounds. A response granted in the cycle the code is first seen, and
       one formed after the code has ended, could each be read as sent or as
       discarded, so ``DROP_COUNT`` can't be predicted.
     - medium
     - The response is discarded if the tile sees the code of its port in any
       cycle from the request's grant to the response's grant, and the tile
       never grants a response in a cycle in which it sees the code ("Switch
       tile interface", Config agent). The reviewer's wording, that a
       response granted in the first such cycle is still sent, was written
       first and failed its bench case in every stepping.
     - Bench run ``link_reset``: the code starting in the response's grant
       cycle and one and two cycles before it, and a write granted during
       the code (R23).
   * - R25
     - A write to a far tile crosses nearer tiles on a request-class VC.
       Where a nearer tile still has the bit at 0 and the write arrives on an
       input with response-class load, it waits without bound, and software
       can't choose another input because the route tables fix the path.
     - medium
     - The integration notes tell software to write the bit in every tile
       before traffic starts, nearest tiles first, and state that a write
       back to 0 in a running fabric has no bound.
     - Integration notes. The tile-level hold-back is the bench case of R21.
       No chip-level run was made.
   * - R26
     - "A write that arrives while the bit is 1 meets round-robin" fails when
       another write sets the bit to 0 while the first still waits.
     - low
     - A waiting write meets the rule in force in each cycle.
     - Bench run ``all_vcs`` with ``+stepping=c``: a second write waiting
       while the bit goes to 0, then held behind the response class.
   * - R27
     - Firmware for stepping B may write 1 to the unlisted bit 31 (for
       example ``MGMT_ID`` = 0xFFFFFFFF), which stepping B ignores and
       stepping C takes as round-robin.
     - low
     - The specification and the integration notes require unlisted bits to
       be written as 0.
     - Bench run ``mgmt``: 0xFFFFFFFF written and read back, 0x00000FFF in
       stepping B and 0x80000FFF in stepping C.
   * - R28
     - The plan wrote the read-back as ``response[31]``, which is the top bit
       of the response status, not read data bit 31 (payload bit 79).
     - low
     - The plan names ``response_data[31]``, read data bit 31.
     - Bench run ``mgmt``: 0x80000123 written and read back in payload
       [79:48] with status 0x81.
   * - R29
     - The integration notes gave no views, timing, spare-cell map or
       sign-off state for stepping C.
     - low
     - The integration notes give stepping C's views (``make views-c``), its
       figures and its sign-off state.
     - Whole sign-off of stepping C and ``make views-c``.

The reviewer also named two cases that the documents left open and that
stepping C does not change: whether the agent executes a poisoned request, and
whether a head-only packet to ``MGMT_ID`` that a link reset closes is routed
before or after it is marked as a tail. The specification now gives both, as
the RTL of every stepping behaves: the poison bit is ignored, and the head is
routed, and its packet dropped, before any tail is added (bench runs ``mgmt``
and ``link_reset``).

Speed grade review
------------------

The speed grade section of the plan ("Switch tile implementation plan",
section Speed grade 1 GHz) was reviewed against the requirements, the locked
limits of ``switch_tile_1ghz`` and the records of the released steppings, by
a reviewer who had no part in it. The locked limits were found consistent
with the released ones apart from the period and the scaled macro power. The
faults below set how the gap to 1.000 ns is sized, how skew is judged, how the
released builds are kept apart, what is handed off on a miss and how much
room the loop keeps for a metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R30
     - The gap to 1.000 ns was sized for the allocation loop alone. In
       stepping A the route result arrived about 1,040 ps after the clock
       edge, later than the whole new cycle. ``rst_n`` at 550 ps leaves
       420 ps to reach the agent's clock gate enables, a path that already
       missed by 6.4 ps at 1.111 ns in a stepping C trial. Neither path has
       a donor for useful skew.
     - high
     - Every path class is sized at 1.000 ns before a fix is chosen. Route
       compute is restructured within its stage, and reset gets a scripted,
       buffered tree from the south pin. Reset is not registered again,
       because the locked ``first_cycle`` and ``reset`` runs fix its timing
       ("Switch tile implementation plan", Speed grade 1 GHz).
     - Placed timing of stepping C's RTL at 1.000 ns by class (run
       ``gap_1ghz``). The grade's routed paths by class in its whole
       sign-off run.
   * - R31
     - Useful skew on the loop's registers breaks hold in shift mode at FF.
       The chains are stitched before the clock tree, and hold is repaired
       with the functional constraints only, in which ``scan_en`` is 0 and
       the scan input hold arcs are not timed. One scan hop has about 25 ps
       of margin, so a register clocked 30 ps late fails against its chain
       neighbour, and the fault first shows in sign-off.
     - high
     - Skew is judged in both modes at FF. Hold is repaired with the shift
       mode's constraints as well, or the chains are stitched again by
       measured clock arrival.
     - Shift-mode hold at FF in the placed and clock tree trials and in the
       whole run.
   * - R32
     - The released steppings would no longer rebuild unchanged. The period
       is set in ``constraints/func.sdc``, and stepping A's build reads the
       floorplan, trunk and skew scripts and the loop reserve. An edit to any
       of them moves stepping A's layout, the change scripts of steppings B
       and C then find other spares and taps, and stepping A's record check
       allows only 22 ps of drift.
     - high
     - The grade has its own RTL copy, constraints for each mode, layout
       configuration and scripts, chosen by ``GRADE=1ghz``, and its own
       results folder. No RTL, constraint, script or setting that steppings
       A, B and C read changes.
     - ``make check-release-inputs``, a diff of the build inputs of
       steppings A, B and C against release 1.1 (commit 565fe1c). The record
       checks of steppings A, B and C in the clean ``make signoff``.
   * - R33
     - The highest frequency at which the grade signs off can't be given on
       a miss. The locked limits make 1.000 ns the period, and a layout
       rebuilt for a longer period meets a relaxed target and is not the
       database that is handed off.
     - medium
     - A miss is listed with its WNS, TNS and limiting paths at 1.000 ns, and
       the best 1.000 ns database is handed off.
     - The pending row and the README figure from the whole run.
   * - R34
     - A grade closed with a few picoseconds in the loop can't take a
       metal-only change there, where both respins so far have landed.
       Stepping B change 1 cost about 40 ps once routed and left stepping B
       162 ps short without a reserve, so the grade's spares would be of
       little use.
     - medium
     - Placement and repair keep a reserve on the registers that a grant
       loads, aiming at 40 ps of routed setup slack on them, measured by the
       project's own script. A shortfall is listed with its figure and does
       not excuse a miss at 1.000 ns.
     - ``make grade-loop-reserve`` on the routed grade, seen to fail once on
       a bad input.

The review also checked the scaled macro power (1.334 mW), the port budgets
kept in picoseconds, the goals and the outline, and found them sound.

Compact derivative review
-------------------------

The compact derivative section of the plan ("Switch tile implementation
plan", section Compact derivative) was reviewed against the requirements, the
locked limits of ``switch_tile_compact`` and the records of stepping A and the
1 GHz grade, by a reviewer who had no part in it. The faults below set how the
region widths are derived, which outline the derivative is held to, what
carries the loop reserve, which released shapes the smaller die may drop and
how the spares are sized.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R35
     - Channel widths taken from the wires at the track use that stepping A's
       global route measured there give back the released widths, because
       the wire count does not change (368 read-bus wires in channels 1 and
       2). The whole 16.43 um cut then falls on channel 0 and on a control
       region sized from unchanged cells, and the rule counts no cells in
       the channels.
     - high
     - Each channel takes the larger of two widths: its north-south wires by
       layer against a stated ceiling of track use (the highest at which
       stepping A's global route left no edge over the reserve), and its
       cells at a stated density. Route-table wires on M3 are counted apart.
       The control region is sized from its cells at the same density. The
       sum is compared with the depth that the goal leaves before the first
       floorplan.
     - The width rule applied to stepping A's globally routed database (run
       record), and the global route of the first compact floorplan with its
       overflow by channel and layer.
   * - R36
     - The compact has an aspect of about 1.88 and starts at about 56%
       utilization, against the requirements' 1.6 and 47%. Unstated, the
       outline check either fails on the compact or is quietly changed.
     - high
     - The 47% and 1.6 stay with the released tile. The derivative's outline
       (the released height, a derived depth, the die area goal) is its own
       requirement, stated in the plan and in its limits, and its own outline
       check holds its own figures.
     - The compact's outline check on its floorplan (die height and west
       pins as stepping A's, die area, derived utilization), seen to fail on
       bad inputs.
   * - R37
     - The plan expected shorter loop wires, but the loop's north-south
       length (about 75 um each way from rows 0 and 7 to the allocators in
       rows 3 and 4) is set by the height, which does not change, while
       placement becomes denser.
     - medium
     - The claim is dropped. The reserve rests on the method that gave the
       grade 47.5 ps on these registers at 1.000 ns with the same RTL, and it
       is measured on the compact.
     - The loop reserve script on the routed compact layout.
   * - R38
     - A supply strap of stepping A east of the compact's die would fail the
       frozen pin comparison, because the supply pins are the M9 straps.
     - low
     - Such a strap is listed under ``except`` with its reason, beside the
       south pins. Signal pins keep the full comparison.
     - The frozen check of the compact's whole sign-off run.
   * - R39
     - Spares sized like stepping A's (2% before repair) end under the 1.8%
       floor after repair, as stepping A's 1.60% shows, and the denser
       placement needs more repair.
     - low
     - Spares are sized as the grade sizes them, ahead of repair (2.6% of
       the cell area before it), so that about 2.1% remains.
     - The spare check after repair.

Status
------

.. list-table::
   :header-rows: 1

   * - #
     - Status
     - Run that decides it
   * - R1
     - closed
     - bench runs ``reset``, ``link_reset``, ``first_cycle`` and ``all_vcs`` pass; message model passes
   * - R2
     - closed
     - bench run ``routing`` passes
   * - R3
     - closed
     - bench run ``drop`` passes
   * - R4
     - closed
     - bench run ``mgmt`` passes; message model passes and shows the deadlock without the fix
   * - R5
     - closed
     - cell count recorded (Runs, First synthesis); change 1 takes 24 spare gates (run ``respin_b``, Runs, Respin reserve in stepping A)
   * - R6
     - closed
     - bench run ``mgmt`` with ``+stepping=b`` passes on the patched RTL and on the routed stepping B netlist; requests from above leave the flag clear
   * - R7
     - closed
     - bench run ``one_vc`` passes; cycle model and allocation model pass
   * - R8
     - closed
     - bench runs ``one_vc`` (0.625) and ``two_vc`` (1.0) pass
   * - R9
     - closed
     - bench run ``workload`` measures 5.06 flits per cycle; cycle model predicts 5.14
   * - R10
     - closed
     - strip sized at 60% from its contents; congestion record of the strip's east edge (Runs)
   * - R11
     - closed
     - global route of ``route_final`` has no edge over raw capacity
   * - R12
     - closed
     - spare reach script passes on the placed and routed designs and fails on a 30 um grid
   * - R13
     - closed
     - sign-off ``ir`` with feed points on the assumed bump pads reads 1.46% and 2.39% (run ``signoff_pdn2``, Runs, Static IR drop)
   * - R14
     - closed
     - bench run ``link_reset`` passes
   * - R15
     - closed
     - bench run ``link_reset`` passes
   * - R16
     - closed
     - bench run ``link_reset`` passes, and the reset-length assertion holds in every run
   * - R17
     - closed
     - bench run ``link_reset`` passes
   * - R18
     - closed
     - integration notes fix the alignment; sign-off ``ir`` reads 1.73% and 2.40% there (run ``signoff_main``), and 2.05% and 1.72% with the bumps 25 um north (run ``ir_offset``)
   * - R19
     - closed
     - bench runs ``mgmt`` and ``all_vcs`` pass with ``+stepping=c`` (runs ``release_11_c`` and ``review_cases``)
   * - R20
     - closed
     - change 3 takes 10 gates and one flop (``make stepping-c-trial``, then ``make check-eco-counts`` in run ``release_11``)
   * - R21
     - closed
     - bench run ``all_vcs`` passes with ``+stepping=c`` (runs ``release_11_c`` and ``review_cases``)
   * - R22
     - closed
     - steppings A and B repeat the figures of ``close_mark_release_a`` and ``close_mark_signoff_b`` in the clean ``make signoff`` of run ``release_11``, the record check included
   * - R23
     - closed
     - bench run ``link_reset`` passes with ``+stepping=c`` (run ``review_cases``)
   * - R24
     - closed
     - bench run ``link_reset`` passes in every stepping after the specification was corrected to the design (run ``review_cases``)
   * - R25
     - open at chip level
     - integration notes give the order of the writes; no chip-level run was made
   * - R26
     - closed
     - bench run ``all_vcs`` passes with ``+stepping=c`` (run ``review_cases``)
   * - R27
     - closed
     - bench run ``mgmt`` passes in every stepping (run ``review_cases``)
   * - R28
     - closed
     - bench run ``mgmt`` passes with ``+stepping=c`` (run ``review_cases``)
   * - R29
     - closed
     - integration notes give stepping C's views, figures and sign-off state; ``make views-c`` builds the views
   * - R30
     - closed
     - run ``gap_1ghz`` sized every class at placement and global route; the grade's whole sign-off (``grade_1ghz_record``, repeated in ``release_12``) meets setup at 1.000 ns with +0.15 ps, the reset into an agent clock gate being the worst path, and no other class within 38 ps
   * - R31
     - closed
     - the grade uses no useful skew beyond the released port and macro branches; hold at FF is +8.1 ps in both modes in its whole sign-offs (``grade_1ghz_record``, ``release_12``) and in trial t4
   * - R32
     - closed
     - in the clean ``make signoff`` of all four designs (run ``release_12``), ``make check-release-inputs`` passes, the record checks of steppings A, B and C pass with every figure as in release 1.1, and their routed DEFs equal release 1.1's to the byte
   * - R33
     - closed
     - the grade meets 1.000 ns in its whole sign-offs (``grade_1ghz_record``, ``release_12``), so no miss is listed
   * - R34
     - closed
     - the routed grade of release 1.2 kept 38.9 ps at ``u_agent.link_lost`` (runs ``grade_1ghz_record`` and ``release_12``); the loop reserve change in the grade's final stage gave one cell the SLVT flavour, and ``make grade-loop-reserve`` then gives 47.5 ps with no register under 40 ps, in the run of the changed layout whose whole sign-off passes (``grade_loop_change``); the check rejected a copy with every wire resistance twenty times as high (``make GRADE=1ghz loop-reserve-bad``)
   * - R35
     - closed
     - the width rule was applied to stepping A's global route (run ``compact_demand``): at 70% the regions need a die 94.62 um deep, the cause (cells of channel 2 and control) went to the plan and the goal stayed; the global route of the compact on the goal outline left no vertical edge over the reserve, with the highest use of each layer within a point of stepping A's (run ``compact_floorplan``)
   * - R36
     - closed
     - ``make compact-checks`` holds the compact's outline (die height and west pins as stepping A's, 16,250 um2 against 16,286, utilization 56.22% against the derived 56.22%) and ``checks-bad-inputs-compact`` shows it rejecting a moved west pin, a pin on the north edge, a die past the goal, a higher utilization, a limits file without the goal and a missing reference
   * - R37
     - closed
     - ``make compact-loop-reserve`` gives 158.3 ps on the routed compact, with no register under 40 ps (run ``compact_floorplan``)
   * - R38
     - closed
     - the frozen check of the compact passes with the 35 south pins under ``except``; stepping A's VSS strap east of the die is reported as no change, and an ``except`` entry for it is refused as matching nothing (run ``compact_floorplan``)
   * - R39
     - closed
     - the spare check gives 1.97% of the routed cell area, every type within 20 um (run ``compact_floorplan``)

The respin reserve of stepping A changed no logic and no rule of either
stepping. It adds a setup margin in the layout flow only, keeps the tapped
signals by name with synthesis attributes, and changes the spare cell types.
The allocation loop's RTL and the stepping B rules are those that were
reviewed, so the changed plan was not reviewed again. The one added row of
"Requests that meet" states what a status read returns in the cycle of a
down-phase miss, which the rules already implied.
