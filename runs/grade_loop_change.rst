Loop reserve change of the 1 GHz grade
======================================

The grade's routed layout of release 1.2 left one register that a grant
loads under the 40 ps aim of the loop reserve (R34): ``u_agent.link_lost``,
38.9 ps, with every other such register at 40 ps or more (runs
``grade_1ghz_record`` and ``release_12``). This record gives the path, the
trial that chose the change, the change as a scripted stage, and the whole
sign-off of the changed layout.

The path
--------

The worst path runs from ``g_port[0].u_credit.free[4]`` to the D pin of
``u_agent.link_lost`` at SS in the functional mode, with the flow's
parasitics of the release layout. Its last seven cells are LVT, and the four
nearest the register drive one load each::

    _68288_  AO33x2   LVT  50.1 ps   one load
    _68289_  AO331x1  LVT  42.4 ps   one load
    _68293_  AO33x2   LVT  46.8 ps   one load
    _68295_  OA331x1  LVT  43.4 ps   one load, into link_lost D

A cell of another threshold flavour has the same footprint and pins, so
changing the flavour of a routed cell moves no wire.

Trial
-----

In a session on the release layout (its routed database and the flow's
parasitics, the grade's constraints for each mode), the four cells above were
given the SLVT flavour, and the slack read before and after:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - ``link_lost`` setup
     - Worst setup
     - Worst hold through the four cells
   * - SS, func
     - 38.87 to 55.65 ps
     - 0.14 ps, unchanged
     - 109.9 to 103.5 ps
   * - FF, func
     - 238.1 to 240.0 ps
     - unchanged
     - 47.7 to 45.6 ps
   * - SS, shift (10 ns)
     - 9,038.9 to 9,055.7 ps
     - unchanged
     - 109.9 to 103.5 ps
   * - FF, shift (10 ns)
     - 9,238.1 to 9,240.0 ps
     - unchanged
     - 47.7 to 45.6 ps

One cell was found to be enough when the same session changed them one at
a time from the register back: ``_68295_`` alone gave 46.3 ps. The worst
setup path of the grade, the reset into an agent clock gate, does not pass
through these cells.

The change as a stage
---------------------

``flow/grade_1ghz/final_eco.tcl`` is the grade's final report hook. After
the top layer resistance of the released hook it extracts the routed
parasitics, times the registers that a grant loads with sign-off's
uncertainty and from registers only, as ``make grade-loop-reserve`` does, and
for each register under 45 ps (the aim and 5 ps) gives the SLVT flavour to
the cells of its worst path that drive one load, nearest the register first,
until it has 45 ps. A change that leaves a path through the cell with less
than the flow's 10 ps hold margin is undone. It writes
``loop_reserve_change.txt`` to the grade's reports. The flow then writes the
final database, DEF, netlist and parasitics from the changed layout.

Run ``grade_loop_change`` built the grade and stepping A from the release
build copied into a new clone of commit 244e36f (the stage inputs' stamps
hold paths, so every stage was redone from synthesis) and ran ``make
signoff-1ghz THREADS=8``. The stage report::

    endpoints under 45.0 ps: 1
    u_agent.link_lost$_SDFFE_PP0P_/D: 38.9 ps, _68295_ OA331x1_ASAP7_75t_L -> OA331x1_ASAP7_75t_SL
    worst after the change: 47.5 ps

Stepping A's routed DEF is the release one to the byte, and the grade's
differs from the release one in that line alone. ``make grade-loop-reserve``
gives 47.5 ps, 0 endpoints under 40 ps, and ``make GRADE=1ghz
loop-reserve-bad`` rejected the copy with every wire resistance twenty times
as high (-1,576.2 ps).

Whole sign-off
--------------

``make signoff-1ghz THREADS=8`` took 72 minutes, the layouts included, and
ended with exit status 0::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS switch_tile_1ghz: 30 passed; not applicable: antenna, rebuilt,
      levels, faults
    checks PASS: check-scan check-four-state check-four-state-netlist
      check-slvt check-spares check-outline
    clock report: slow corner passes
    clock report: typical corner passes
    clock report: fast corner passes
    loop reserve: worst setup slack 47.5 ps at u_agent.link_lost$_SDFFE_PP0P_/D
      from g_port[0].u_credit.free[4]$_SDFF_PP1_/QN
    loop reserve: 0 endpoints under 40 ps
    loop reserve: PASS, 47.5 ps against the 40 ps bar

Every figure of the whole run equals that of runs ``grade_1ghz_record`` and
``release_12`` to the printed digit: setup +0.15 ps at 1.000 ns, hold +8.1
ps, port registers 47.97 ps from the mean at SS, clock slew 38.4 ps, IR
1.49% and 2.65% and power 56.5 mW (estimates), cell area 6,965.4 um2, bench
15 of 15, gatesim 24 of 24, coverage 100% and 100%, mutants 28 of 30 and 18
of 20. The own checks give the same results as in run ``release_12``: 16
chains of 483 to 484 flops, SLVT 18.0%, spares 2.22%, utilization 47.44%.
The loop reserve is now met, so R34 is closed. ``make views-1ghz`` then
wrote the grade's views from the changed layout (spare map: 1,296 spare
cells, none in use).

No clean ``make signoff`` of all four designs has run on this commit.
Steppings A, B and C build from the same inputs as in release 1.2, and
stepping A's layout in this run equals the release one to the byte.
