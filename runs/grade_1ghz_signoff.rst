Whole sign-off of the 1 GHz grade
=================================

Run ``grade_1ghz_record`` signed the grade off at 1.000 ns. It built stepping
A's layout and the grade from a clean clone of commit 2886b3d with an empty
``build/`` and ran the grade's whole sign-off with ``--record``, in 60
minutes::

    make final
    make grade-signoff-full SIGNOFF_OPTIONS=--record
    SIGNOFF PASS switch_tile_1ghz: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Its figures equal those of the first run below in every digit, and the
project's own checks on it gave the same results (``make grade-checks
CHECK_STAGE=6_final``, ``make grade-clock-report``, ``make
grade-loop-reserve``). ``make GRADE=1ghz loop-reserve-bad`` rejected a copy of
its parasitics with every resistance twenty times as high (-1,576.2 ps), ``make
check-release-inputs`` passed, and ``make views-1ghz`` wrote the views.

The grade's layout is that of trial t4 (Runs, Grade trials at 1.000 ns):
stepping C's RTL synthesized for 1.000 ns, the released floorplan, the reset
tree with a spine node every second band, the loop reserve of 60 ps, the
reset reserve of 25 ps, the grade's spares and a 12 ps skew bound below the
clock taps. Its repeat as trial g3 gave the same figures to the tenth of a
picosecond.

First run
---------

Run ``grade_1ghz_first`` built the grade from a clean clone of commit
6c62ad7 and ran ``make signoff-1ghz`` (the grade's whole sign-off and its own
checks). A second make had been left running in the same build folder by
mistake, and it stopped at global placement when the other make moved its
log. The layout that was signed off gave the same figures as trial t4 in
every check, so the race left it unchanged, but the run is not kept as the
record. The command ended::

    SIGNOFF FAIL switch_tile_1ghz (not signed off): 29 passed; failed: record;
      not applicable: antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for switch_tile_1ghz: run once with --record

Every check that judges the design passed. The record check failed because
this was the grade's first whole run, and it has nothing to compare with
until a run writes its figures with ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 36 of 36: setup +0.15 ps (``rst_n`` to the clock gate of
       ``u_agent.g_flit_count[4]``, func, SS), hold +8.1 ps (FF, func and shift)
   * - clocks
     - port registers within 47.97 ps of the mean at SS (bar 50), 29.6 ps at
       TT, 26.9 ps at FF; clock pin slew 38.4 ps at TT (bar 60)
   * - frozen
     - ports, pins, pin order and outline equal to stepping A's routed layout
   * - ir
     - VDD 1.49%, VSS 2.65% (at most 3%), an estimate
   * - power
     - 56.5 mW on the workload at TT, of which 36.2 mW in the macros, an
       estimate
   * - bench, gatesim
     - 15 of 15 and 24 of 24; 5.11 flits per cycle, latency 5, one VC 0.625,
       two VCs 1.0
   * - coverage, mutants
     - lines and branches 100%; 28 of 30 and 18 of 20 caught, survivors 17,
       23, 93 and 101 as in stepping C
   * - drc, lvs, routing, placement, grid, macros
     - pass

The grade's own checks after the run::

    scan check PASS: 16 chains of 483 to 484 flops shift exactly
    four-state check PASS: 392 cycles checked, 7 flits and 8 credits out, 0 unknown control outputs
    SLVT check PASS: 18.0% SLVT, limit 35%
    spare check PASS: 2.22% of cell area, every type within 20 um
    outline check PASS: utilization 47.44%, west edge 1.636 times the depth
    clock report: slow, typical and fast corners pass (port registers within 50 ps)
    loop reserve: worst setup slack 38.9 ps at u_agent.link_lost$_SDFFE_PP0P_/D from g_port[0].u_credit.free[4]$_SDFF_PP1_/QN
    loop reserve: FAIL 38.9 ps under the 40 ps bar

The loop reserve is 1.1 ps short of the aim on one agent register, and is
listed in ``signoff/pending``. The loop's own counters and front registers
keep 49.5 ps.

The setup slack of 0.15 ps is met, but has no margin. Its path is the reset
into an agent clock gate's enable, which the reset reserve of the flow did not
protect, because repair shrank the band driver in front of it (Runs, Grade
trials at 1.000 ns).
